#!/usr/bin/env python3
"""Compare a grade's abstract with the 1.0 GHz block's"""

import argparse
import sys

# A grade with SLVT cells also obstructs the SLVT implant layers.
IMPLANT_LAYERS = ("SLVTN", "SLVTP")


def abstract_lines(path):
    lines = []
    skip_rect = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0] == "#":
                continue
            if words[0] == "LAYER" and words[1] in IMPLANT_LAYERS:
                skip_rect = True
                continue
            if skip_rect and words[0] == "RECT":
                skip_rect = False
                continue
            skip_rect = False
            lines.append((number, " ".join(words)))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="the 1.0 GHz block's committed abstract")
    parser.add_argument("grade", help="the grade's abstract")
    arguments = parser.parse_args()

    reference = abstract_lines(arguments.reference)
    grade = abstract_lines(arguments.grade)
    print(f"abstract compare: {arguments.grade} against {arguments.reference}, "
          f"{len(grade)} and {len(reference)} lines apart from the SLVT implants")
    differences = 0
    for (reference_number, reference_line), (grade_number, grade_line) in zip(reference, grade):
        if reference_line != grade_line:
            differences += 1
            if differences <= 5:
                print(f"abstract compare: FAIL: line {grade_number} '{grade_line}' "
                      f"against line {reference_number} '{reference_line}'")
    if len(reference) != len(grade):
        differences += 1
        print(f"abstract compare: FAIL: {len(grade)} lines against {len(reference)}")
    if differences:
        print(f"abstract compare: FAIL: {differences} differences")
        return 1
    print("abstract compare: outline, pins and obstructions equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
