#!/usr/bin/env python3
"""Design description of a speed grade"""

import argparse
import json
import sys

CORE_CLOCK = "clk"


def core_clock(description):
    clocks = [clock for clock in description["clocks"] if clock["port"] == CORE_CLOCK]
    if len(clocks) != 1:
        raise SystemExit(f"grade design: {len(clocks)} entries for {CORE_CLOCK}, expected one")
    return clocks[0]


def without_core_period(description):
    copy = json.loads(json.dumps(description))
    clock = core_clock(copy)
    clock["period_ns"] = None
    clock["target_ns"] = None
    return copy


def differences(left, right, path=""):
    if type(left) is not type(right):
        return [f"{path or '/'}: {left!r} against {right!r}"]
    if isinstance(left, dict):
        found = []
        for key in sorted(set(left) | set(right)):
            if key not in left or key not in right:
                found.append(f"{path}/{key}: present in one description only")
            else:
                found += differences(left[key], right[key], f"{path}/{key}")
        return found
    if isinstance(left, list):
        if len(left) != len(right):
            return [f"{path}: {len(left)} entries against {len(right)}"]
        found = []
        for index, (a, b) in enumerate(zip(left, right)):
            found += differences(a, b, f"{path}[{index}]")
        return found
    return [] if left == right else [f"{path}: {left!r} against {right!r}"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the 1.0 GHz design description")
    parser.add_argument("--period-ps", type=int, required=True, help="the grade's core clock period")
    parser.add_argument("--write", help="write the grade's description here")
    parser.add_argument("--compare", help="hold this description to the base apart from the period")
    arguments = parser.parse_args()

    with open(arguments.base) as file:
        base = json.load(file)
    arguments.period_ns = arguments.period_ps / 1000

    # write the grade's description
    if arguments.write:
        grade = json.loads(json.dumps(base))
        clock = core_clock(grade)
        clock["period_ns"] = arguments.period_ns
        clock["target_ns"] = arguments.period_ns
        with open(arguments.write, "w") as file:
            json.dump(grade, file, indent=2)
            file.write("\n")
        print(f"grade design: wrote {arguments.write} with {CORE_CLOCK} at {arguments.period_ns} ns")

    # compare a grade's description with the base
    if arguments.compare:
        with open(arguments.compare) as file:
            grade = json.load(file)
        clock = core_clock(grade)
        found = []
        if clock["period_ns"] != arguments.period_ns or clock["target_ns"] != arguments.period_ns:
            found.append(f"{CORE_CLOCK} period {clock['period_ns']} and target {clock['target_ns']} ns, "
                         f"expected {arguments.period_ns}")
        found += differences(without_core_period(base), without_core_period(grade))
        for line in found:
            print(f"grade design: FAIL: {arguments.compare}{line}")
        if found:
            return 1
        print(f"grade design: {arguments.compare} equals {arguments.base} but for the period, "
              f"{arguments.period_ns} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
