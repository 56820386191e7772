#!/usr/bin/env python3
"""Design description of a speed grade or derivative"""

import argparse
import json
import sys

CORE_CLOCK = "clk"


def core_clock(description):
    clocks = [clock for clock in description["clocks"] if clock["port"] == CORE_CLOCK]
    if len(clocks) != 1:
        raise SystemExit(f"grade design: {len(clocks)} entries for {CORE_CLOCK}, expected one")
    return clocks[0]


def without_grade_items(description, arguments):
    copy = json.loads(json.dumps(description))
    if arguments.period_ns is not None:
        clock = core_clock(copy)
        clock["period_ns"] = None
        clock["target_ns"] = None
    for key in ("defines", "macros"):
        if getattr(arguments, key) is not None:
            copy.pop(key, None)
    if arguments.files:
        copy["files"] = [path for path in copy["files"] if path not in [new for _, new in arguments.files]]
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


def list_differences(key, expected, description):
    if key not in description:
        return [f"/{key}: missing, expected {expected}"]
    found = description[key]
    if not isinstance(found, list) or not all(isinstance(name, str) for name in found):
        return [f"/{key}: {found!r} is not a list of names, expected {expected}"]
    lines = [f"/{key}: {name} is missing" for name in expected if name not in found]
    lines += [f"/{key}: {name} is not expected" for name in found if name not in expected]
    if not lines and found != expected:
        lines.append(f"/{key}: {found} against {expected}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the 1.0 GHz design description")
    parser.add_argument("--period-ps", type=int, help="the core clock period, if not the base's")
    parser.add_argument("--define", dest="defines", action="append", metavar="NAME",
                        help="an RTL define of this description, repeated for each")
    parser.add_argument("--macro", dest="macros", action="append", metavar="MASTER",
                        help="an SRAM master of this description, repeated for each")
    parser.add_argument("--file", dest="files", action="append", nargs=2, metavar=("AFTER", "FILE"),
                        help="a source file of this description, listed after another, repeated for each")
    parser.add_argument("--name", default="grade design", help="the name in progress and failure lines")
    parser.add_argument("--write", help="write the description here")
    parser.add_argument("--compare", help="hold this description to the base apart from the given items")
    arguments = parser.parse_args()
    name = arguments.name

    with open(arguments.base) as file:
        base = json.load(file)
    arguments.period_ns = None if arguments.period_ps is None else arguments.period_ps / 1000

    # list what differs from the base
    expected = json.loads(json.dumps(base))
    written = []
    changes = []
    if arguments.period_ns is not None:
        clock = core_clock(expected)
        clock["period_ns"] = arguments.period_ns
        clock["target_ns"] = arguments.period_ns
        written.append(f"{CORE_CLOCK} at {arguments.period_ns} ns")
        changes.append(f"the period, {arguments.period_ns} ns")
    for key in ("defines", "macros"):
        if getattr(arguments, key) is not None:
            expected[key] = getattr(arguments, key)
            written.append(f"{key} {' '.join(expected[key])}")
            changes.append(f"the {key} {' '.join(expected[key])}")
    for after, new in arguments.files or []:
        if after not in expected["files"] or new in expected["files"]:
            parser.error(f"cannot list {new} after {after} in {arguments.base}")
        expected["files"].insert(expected["files"].index(after) + 1, new)
        written.append(f"file {new}")
        changes.append(f"the file {new}")
    if not changes:
        parser.error("give at least one of --period-ps, --define, --macro and --file")

    # write the description
    if arguments.write:
        with open(arguments.write, "w") as file:
            json.dump(expected, file, indent=2)
            file.write("\n")
        print(f"{name}: wrote {arguments.write} with {' and '.join(written)}")

    # compare a description with the base
    if arguments.compare:
        with open(arguments.compare) as file:
            description = json.load(file)
        found = []
        if arguments.period_ns is not None:
            clock = core_clock(description)
            if clock["period_ns"] != arguments.period_ns or clock["target_ns"] != arguments.period_ns:
                found.append(f": {CORE_CLOCK} period {clock['period_ns']} and target {clock['target_ns']} ns, "
                             f"expected {arguments.period_ns}")
        for key in ("defines", "macros"):
            if getattr(arguments, key) is not None:
                found += list_differences(key, getattr(arguments, key), description)
        if arguments.files and description.get("files") != expected["files"]:
            found.append(f"/files: {description.get('files')} against {expected['files']}")
        found += differences(without_grade_items(base, arguments), without_grade_items(description, arguments))
        for line in found:
            print(f"{name}: FAIL: {arguments.compare}{line}")
        if found:
            return 1
        print(f"{name}: {arguments.compare} equals {arguments.base} but for {' and '.join(changes)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
