#!/usr/bin/env python3
"""Loads of the clk port net"""

import argparse
import pathlib
import re
import sys


def net_loads(def_path, net):
    text = def_path.read_text()
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        sys.exit(f"clock port: FAIL: no NETS section in {def_path}")
    found = re.search(r"^\s*- " + re.escape(net) + r"\s(.*?);", nets.group(1), re.S | re.M)
    if not found:
        sys.exit(f"clock port: FAIL: no net {net} in {def_path}")
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(1).split("+ ROUTED")[0])
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS",
                                                                text, re.S | re.M).group(1), re.M))
    return [(name, pin, masters.get(name, "port")) for name, pin in pins if name != "PIN"]


def pin_capacitance(lib_path, pin):
    text = lib_path.read_text()
    found = re.search(r'pin\("?' + re.escape(pin) + r'"?\)\s*\{(.*?)\}', text, re.S)
    value = found and re.search(r"^\s*capacitance : ([\d.]+);", found.group(1), re.M)
    if not value:
        sys.exit(f"clock port: FAIL: no capacitance of pin {pin} in {lib_path}")
    return float(value.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", type=pathlib.Path, action="append", required=True)
    parser.add_argument("--lib", type=pathlib.Path, action="append", required=True)
    parser.add_argument("--name", action="append", required=True)
    parser.add_argument("--net", default="clk")
    args = parser.parse_args()
    if not len(args.def_path) == len(args.lib) == len(args.name):
        sys.exit("clock port: FAIL: give one --def, --lib and --name for each layout")

    for name, def_path, lib_path in zip(args.name, args.def_path, args.lib):
        loads = net_loads(def_path, args.net)
        capacitance = pin_capacitance(lib_path, args.net)
        count = f"{len(loads)} load" + ("" if len(loads) == 1 else "s")
        print(f"clock port: {name}: {count} on net {args.net}, pin capacitance {capacitance:.2f} fF "
              f"in {lib_path.name}")
        for instance, pin, master in sorted(loads):
            print(f"clock port: {name}:   {instance}/{pin} ({master})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
