#!/usr/bin/env python3
"""Base layer hash of a DEF"""

import argparse
import hashlib
import pathlib
import sys

import def_components

WRITER = "make eco-hash-commit"


def fail(message):
    print(f"base hash: FAIL: {message}")
    sys.exit(1)


def read_components(path):
    try:
        return def_components.read_components(path)
    except def_components.DefError as error:
        fail(str(error))


# Hash name, master, status, place and orientation of every component,
# fill and taps too, since a metal-only change keeps them all.
def digest(components):
    hasher = hashlib.sha256()
    for name in sorted(components):
        hasher.update((" ".join((name,) + components[name]) + "\n").encode())
    return hasher.hexdigest()


def read_committed(path):
    fields = {}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 2 or words[0] not in ("sha256", "components"):
            fail(f"{path}:{number}: cannot read '{line}'")
        fields[words[0]] = words[1]
    if set(fields) != {"sha256", "components"} or not fields["components"].isdigit():
        fail(f"{path} does not hold a sha256 and a component count")
    return fields["sha256"], int(fields["components"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=pathlib.Path, metavar="DEF")
    action = parser.add_mutually_exclusive_group()
    action.add_argument("--write", type=pathlib.Path, metavar="FILE", help="write the committed hash")
    action.add_argument("--compare", type=pathlib.Path, metavar="FILE", help="compare with a committed hash")
    args = parser.parse_args()

    components = read_components(args.def_file)
    value = digest(components)
    print(f"base hash: {args.def_file}: {len(components)} components, sha256 {value}")

    if args.write:
        args.write.parent.mkdir(parents=True, exist_ok=True)
        args.write.write_text(
            f"# Base layers of the routed block, written by {WRITER}\n"
            f"sha256 {value}\ncomponents {len(components)}\n")
        print(f"base hash: wrote {args.write}")
    elif args.compare:
        committed, count = read_committed(args.compare)
        if count != len(components):
            fail(f"{len(components)} components against {count} in {args.compare}")
        if committed != value:
            fail(f"the components differ from {args.compare} in master, status, place or orientation "
                 f"(the file holds only the hash, so the cells that differ cannot be named)")
        print(f"base hash: pass, equal to {args.compare}")


if __name__ == "__main__":
    main()
