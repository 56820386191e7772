#!/usr/bin/env python3
"""Patched copy's design description against design.json"""

import argparse
import json
import sys

CORE_CLOCK = "clk"
COPIED = (("files",), ("inc",), ("bench", "files"), ("bench", "inc"), ("bench", "data"))


def entry(description, keys):
    for key in keys:
        description = description[key]
    return description


def check_runs(base_runs, runs, run, part, workload):
    found = []

    # name the runs that are missing or extra
    if len(runs) != len(base_runs):
        found.append(f"bench plusargs: {len(runs)} runs, design.json has {len(base_runs)}")
        stripped = [plusargs.replace(f" {part}", "") for plusargs in runs]
        found += [f"bench plusargs: {plusargs!r} of design.json is missing" for plusargs in base_runs
                  if plusargs not in stripped]
        found += [f"bench plusargs: {plusargs!r} is not in design.json" for plusargs in stripped
                  if plusargs not in base_runs]

    # hold each entry to its own text, and the chosen one to its text and the part
    for index, (expected, plusargs) in enumerate(zip(base_runs, runs)):
        if expected == run:
            expected = f"{run} {part}"
            if plusargs != expected:
                found.append(f"bench plusargs[{index}]: {plusargs!r}, expected {expected!r} (the part "
                             f"{part} on {run})")
        elif plusargs != expected:
            where = "the workload run" if expected == workload else "a run"
            text = f" carries the part {part}" if part in plusargs.split() else ""
            found.append(f"bench plusargs[{index}]: {plusargs!r}, expected {expected!r}; {where}{text}, "
                         f"and it must equal its design.json text")

    # the part stands once in the whole list
    count = sum(plusargs.split().count(part) for plusargs in runs)
    if count != 1:
        found.append(f"bench plusargs: the part {part} stands {count} times, expected once")
    return found


def check_rest(base, description, source, period_ns):
    found = []
    for keys in COPIED:
        expected = [f"{source}/{path}" for path in entry(base, keys)]
        if entry(description, keys) != expected:
            found.append(f"{'.'.join(keys)}: {entry(description, keys)!r}, expected {expected!r}")
    if description.get("model") != f"{source}/{base['model']}":
        found.append(f"model: {description.get('model')!r}, expected {source}/{base['model']!r}")

    # every other field as in design.json, the core clock's period aside
    for key in sorted(set(base) | set(description)):
        if key in ("files", "inc", "model", "bench", "clocks"):
            continue
        if base.get(key) != description.get(key):
            found.append(f"{key}: {description.get(key)!r}, expected {base.get(key)!r}")
    for key in sorted(set(base["bench"]) | set(description["bench"])):
        if key in ("files", "inc", "data", "plusargs"):
            continue
        if base["bench"].get(key) != description["bench"].get(key):
            found.append(f"bench.{key}: {description['bench'].get(key)!r}, expected {base['bench'].get(key)!r}")
    clocks = json.loads(json.dumps(base["clocks"]))
    for clock in clocks:
        if clock["port"] == CORE_CLOCK:
            clock["period_ns"] = period_ns
            clock["target_ns"] = period_ns
    if description.get("clocks") != clocks:
        found.append(f"clocks: {description.get('clocks')!r}, expected {clocks!r}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="design.json")
    parser.add_argument("description", help="the patched copy's description")
    parser.add_argument("--period-ps", type=int, required=True)
    parser.add_argument("--source", required=True, help="folder of the patched copy")
    parser.add_argument("--run", required=True, help="the base run that carries the part")
    parser.add_argument("--part", required=True, help="plusarg of the change's part")
    parser.add_argument("--workload", default="+test=workload")
    arguments = parser.parse_args()

    with open(arguments.base) as file:
        base = json.load(file)
    with open(arguments.description) as file:
        description = json.load(file)
    base_runs = base["bench"]["plusargs"]
    if base_runs.count(arguments.run) != 1:
        print(f"eco design check: FAIL: design.json has {base_runs.count(arguments.run)} runs {arguments.run!r}")
        return 1
    if arguments.run == arguments.workload:
        print(f"eco design check: FAIL: {arguments.run!r} is the workload run")
        return 1

    found = check_runs(base_runs, description["bench"]["plusargs"], arguments.run, arguments.part,
                       arguments.workload)
    found += check_rest(base, description, arguments.source, arguments.period_ps / 1000)
    for line in found:
        print(f"eco design check: FAIL: {arguments.description}: {line}")
    if found:
        return 1
    print(f"eco design check: {arguments.description}: {len(base_runs)} runs in design.json's order, "
          f"each equal to its text there, {arguments.part} on {arguments.run} only; "
          f"files of {arguments.source}; {CORE_CLOCK} at {arguments.period_ps / 1000} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
