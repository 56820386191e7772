#!/usr/bin/env python3
"""Memory test cells by part"""

import argparse
import pathlib
import re
import sys


def count(log):
    if not log.exists():
        sys.exit(f"test cells: FAIL: {log} is missing")
    found = re.findall(r"^part: (\S+) (\d+) cells$", log.read_text(), re.M)
    if len(found) != 1:
        sys.exit(f"test cells: FAIL: {log} holds {len(found)} part counts, 1 expected")
    return int(found[0][1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", type=pathlib.Path, required=True)
    parser.add_argument("--error-row", required=True)
    parser.add_argument("--srams", type=int, required=True)
    parser.add_argument("--max", type=int, required=True)
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    args = parser.parse_args()

    # the parts: the controller whole, the others by their growth
    wrappers = {"bpc_sram_256x64": args.srams - 1}
    wrappers[args.error_row] = wrappers.get(args.error_row, 0) + 1
    rows = [("controller bpc_mbist", 1, count(args.logs / "bpc_mbist.log"), 0)]
    for wrapper, copies in sorted(wrappers.items()):
        rows.append((f"wrapper {wrapper}", copies, count(args.logs / f"{wrapper}.log"),
                     count(args.logs / "base" / f"{wrapper}.log")))
    for part in ("bpc_regs", "bpc_flow_ctrl"):
        rows.append((f"{part}", 1, count(args.logs / f"{part}.log"), count(args.logs / "base" / f"{part}.log")))

    print("test cells: part, copies, cells now, cells at release 2.3, added")
    total = 0
    for name, copies, now, base in rows:
        added = copies * (now - base)
        total += added
        print(f"test cells: {name:26s} {copies:2d} {now:6d} {base:6d} {added:6d}")
    netlist = re.search(r"^cells (\d+)$", args.netlist.read_text(), re.M) if args.netlist.exists() else None
    if not netlist:
        sys.exit(f"test cells: FAIL: no cell count in {args.netlist}")
    print(f"test cells: whole netlist {netlist.group(1)} cells")
    verdict = "PASS" if total <= args.max else "FAIL"
    print(f"test cells: {verdict}: {total} cells added by the parts, at most {args.max}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
