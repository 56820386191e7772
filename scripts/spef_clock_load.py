#!/usr/bin/env python3
"""Extra load on the SRAM clock nets of a SPEF"""

import argparse
import re
import sys

FARADS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6}


def load_net(net, args, added, loaded):
    node = None
    for line in net:
        words = line.split()
        if words[:1] == ["*I"] and len(words) >= 5 and words[1].endswith(":" + args.pin) and words[-1] in args.masters:
            node = words[1]
    if node is None:
        return net

    # Add the load at the pin's node and to the net's total
    header = net[0].split()
    net[0] = f"{header[0]} {header[1]} {float(header[2]) + added:.6g}"
    cap = net.index("*CAP")
    res = next(number for number in range(cap, len(net)) if net[number].startswith("*RES") or net[number] == "*END")
    for number in range(cap + 1, res):
        words = net[number].split()
        if len(words) == 3 and words[1] == node:
            net[number] = f"{words[0]} {words[1]} {float(words[2]) + added:.6g}"
            break
    else:
        net.insert(res, f"{res - cap} {node} {added:.6g}")
    loaded.append(header[1])
    return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("--masters", nargs="+", required=True, help="SRAM masters whose clock pin gets the load")
    parser.add_argument("--pin", default="clk")
    parser.add_argument("--add-ff", type=float, required=True, help="capacitance added at each SRAM clock pin")
    parser.add_argument("--nets", type=int, required=True, help="SRAM clock nets expected")
    args = parser.parse_args()

    with open(args.spef) as handle:
        lines = handle.read().split("\n")

    # Read the capacitance unit
    unit = None
    for line in lines:
        match = re.match(r"^\*C_UNIT\s+([0-9.eE+-]+)\s+(\w+)", line)
        if match:
            unit = float(match.group(1)) * FARADS[match.group(2).upper()]
            break
    if unit is None:
        sys.exit(f"spef clock load: {args.spef} has no *C_UNIT")
    added = args.add_ff * 1e-15 / unit

    # Find each net that ends at an SRAM clock pin
    output = []
    loaded = []
    net = None
    for line in lines:
        if line.startswith("*D_NET "):
            net = [line]
            continue
        if net is None:
            output.append(line)
            continue
        net.append(line)
        if line == "*END":
            output += load_net(net, args, added, loaded)
            net = None
    if net is not None:
        sys.exit(f"spef clock load: {args.spef} ends inside a net")

    if len(loaded) != args.nets:
        sys.exit(f"spef clock load: {len(loaded)} SRAM clock nets found in {args.spef}, {args.nets} expected")
    with open(args.output, "w") as handle:
        handle.write("\n".join(output))
    print(f"spef clock load: {args.add_ff:g} fF added at the {args.pin} pins of {len(loaded)} SRAMs, written to {args.output}")


if __name__ == "__main__":
    main()
