#!/usr/bin/env python3
"""Placement comparison of two layouts"""

import argparse
import re
import sys

import def_components

FILL = re.compile(r"^(FILLER|DECAP)")


# Compare cell, place and orientation; a change of placement status alone
# moves no cell.
def components(path):
    try:
        found = def_components.read_components(path)
    except def_components.DefError as error:
        sys.exit("placement compare: FAIL: %s" % error)
    if not found:
        sys.exit("placement compare: FAIL: %s has no components" % path)
    return {name: (master, x, y, orient) for name, (master, status, x, y, orient) in found.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("layout")
    parser.add_argument("--added", default="spare_*", help="glob of names that may be added")
    args = parser.parse_args()

    added_pattern = re.compile("^" + re.escape(args.added).replace("\\*", ".*") + "$")
    before = components(args.reference)
    after = components(args.layout)
    print("placement compare: %d components in %s, %d in %s" % (len(before), args.reference, len(after), args.layout))

    # Compare every cell of the reference but the fill
    failures = []
    kept = 0
    for name, state in sorted(before.items()):
        if FILL.match(state[0]):
            continue
        if name not in after:
            failures.append("%s (%s) is missing" % (name, state[0]))
        elif after[name] != state:
            failures.append("%s was %s at %s %s %s, now %s at %s %s %s" % ((name,) + state + after[name]))
        else:
            kept += 1

    # Allow only spares and fill as new cells
    added = [name for name, state in after.items() if name not in before and not FILL.match(state[0])]
    spares = [name for name in added if added_pattern.match(name)]
    others = [name for name in added if not added_pattern.match(name)]
    for name in others[:10]:
        failures.append("%s (%s) is new and no spare" % (name, after[name][0]))
    if len(others) > 10:
        failures.append("%d more new cells that are no spares" % (len(others) - 10))
    print("placement compare: %d cells kept in place, %d spares added" % (kept, len(spares)))

    for failure in failures[:20]:
        print("placement compare: FAIL: %s" % failure)
    if failures:
        print("placement compare: %d differences" % len(failures))
        sys.exit(1)
    print("placement compare: pass")


if __name__ == "__main__":
    main()
