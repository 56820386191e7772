#!/usr/bin/env python3
"""Layout with more hold buffers, for the hold buffer check's bad input"""

import argparse
import re
import sys

HOLD_NAME = re.compile(r"^hold(\d+)$")
RENAMED = re.compile(r"^(rebuffer\d+|_\d+_)$")
RENAMED_MASTER = re.compile(r"^(BUF|INV)x")


def read_names(def_file):
    """Return the DEF's components as (name, master) in order, and its net names."""
    components = []
    nets = set()
    section = None
    with open(def_file) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                components.append((words[1], words[2]))
            elif section == "NETS" and words[0] == "-":
                nets.add(words[1])
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("count", type=int, help="buffers and inverters to rename")
    parser.add_argument("def_out")
    parser.add_argument("spef_out")
    arguments = parser.parse_args()

    components, nets = read_names(arguments.def_file)
    if not components:
        print(f"rename as hold: FAIL: {arguments.def_file} has no components")
        return 1

    # Take setup repair's buffers first, then synthesis's inverters. Names
    # that a net shares stay, since the parasitics map both by one entry.
    numbers = [int(match.group(1)) for name, _ in components if (match := HOLD_NAME.match(name))]
    first = max(numbers, default=0) + 1
    candidates = [name for name, master in components
                  if RENAMED.match(name) and RENAMED_MASTER.match(master) and name not in nets]
    candidates.sort(key=lambda name: not name.startswith("rebuffer"))
    if len(candidates) < arguments.count:
        print(f"rename as hold: FAIL: {len(candidates)} buffers and inverters to rename, {arguments.count} asked")
        return 1
    renamed = {name: f"hold{first + index}" for index, name in enumerate(candidates[:arguments.count])}

    # Rename the components and their pins in the nets.
    pattern = re.compile(r"(?<![\w\\\[\].$/])(rebuffer\d+|_\d+_)(?![\w\[\]$])")
    for source_path, target_path, name in ((arguments.def_file, arguments.def_out, "DEF"),
                                           (arguments.spef_file, arguments.spef_out, "SPEF")):
        with open(source_path) as source, open(target_path, "w") as target:
            for line in source:
                target.write(pattern.sub(lambda match: renamed.get(match.group(1), match.group(1)), line))
        print(f"rename as hold: wrote {target_path}")
    print(f"rename as hold: {len(renamed)} cells renamed hold{first} to hold{first + len(renamed) - 1}, "
          f"{sum(1 for name, _ in components if HOLD_NAME.match(name))} hold buffers before")
    return 0


if __name__ == "__main__":
    sys.exit(main())
