#!/usr/bin/env python3
"""Hashes of a layout's DEF, netlist, parasitics and GDS"""

import argparse
import hashlib
import struct
import sys

# GDS records whose dates the stream writer sets from the clock
DATED_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def gds_hash(path):
    digest = hashlib.sha256()
    dated = 0
    with open(path, "rb") as file:
        data = file.read()
    position = 0

    # walk the records, with the dates of library and structure headers zeroed
    while position < len(data):
        if position + 4 > len(data):
            raise SystemExit(f"layout hash: FAIL: {path}: record header cut at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise SystemExit(f"layout hash: FAIL: {path}: record of {length} bytes at byte {position}")
        record = data[position:position + length]
        if kind in DATED_RECORDS:
            if length != 28:
                raise SystemExit(f"layout hash: FAIL: {path}: {DATED_RECORDS[kind]} of {length} bytes")
            record = record[:4] + bytes(24)
            dated += 1
        digest.update(record)
        position += length
        if kind == 0x0400:
            break
    if kind != 0x0400:
        raise SystemExit(f"layout hash: FAIL: {path}: no ENDLIB record")
    return digest.hexdigest(), f"{dated} dates zeroed"


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest(), "whole file"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="DEF, netlist, SPEF and GDS files of one layout")
    parser.add_argument("--compare", help="hashes written by an earlier run, in the same order")
    parser.add_argument("--write", help="write the hashes here")
    parser.add_argument("--title", default="", help="comment line written above the hashes")
    arguments = parser.parse_args()

    # hash each file, the GDS without its dates
    lines = []
    for path in arguments.files:
        value, note = gds_hash(path) if path.endswith(".gds") else file_hash(path)
        lines.append(f"{value}  {path.rsplit('/', 1)[-1]}")
        print(f"layout hash: {path}: {value} ({note})")
    if arguments.write:
        with open(arguments.write, "w") as file:
            file.write(f"# written by scripts/layout_hash.py{': ' + arguments.title if arguments.title else ''}\n")
            file.write("\n".join(lines) + "\n")
        print(f"layout hash: wrote {arguments.write}")
    if not arguments.compare:
        return 0

    # compare with the earlier run's hashes
    with open(arguments.compare) as file:
        expected = [line.strip() for line in file if line.strip() and not line.startswith("#")]
    if len(expected) != len(lines):
        print(f"layout hash: FAIL: {len(lines)} files against {len(expected)} in {arguments.compare}")
        return 1
    differing = [(got, want) for got, want in zip(lines, expected) if got != want]
    for got, want in differing:
        print(f"layout hash: FAIL: {got}, expected {want}")
    if differing:
        return 1
    print(f"layout hash: pass, {len(lines)} files equal to {arguments.compare}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
