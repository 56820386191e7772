#!/usr/bin/env python3
"""Dose gate lines of the blanking ECO patch"""

import argparse
import re
import sys

from def_components import read_components

LANES = 10
BITS = 4 * LANES
OUTPUTS = ("Y", "QN")
DEF_UNITS = 1000


def read_netlist(path):
    """Instances of a flat netlist: name -> (cell, {pin: net})."""
    instances = {}
    text = open(path).read()
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def assign(costs):
    """Rows to distinct columns at the least total cost (Hungarian method)."""
    rows, columns = len(costs), len(costs[0])
    infinity = float("inf")
    row_price = [0.0] * (rows + 1)
    column_price = [0.0] * (columns + 1)
    owner = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        owner[0] = row
        column = 0
        least = [infinity] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column] = True
            current, delta, next_column = owner[column], infinity, 0
            for candidate in range(1, columns + 1):
                if used[candidate]:
                    continue
                reduced = costs[current - 1][candidate - 1] - row_price[current] - column_price[candidate]
                if reduced < least[candidate]:
                    least[candidate], way[candidate] = reduced, column
                if least[candidate] < delta:
                    delta, next_column = least[candidate], candidate
            for candidate in range(columns + 1):
                if used[candidate]:
                    row_price[owner[candidate]] += delta
                    column_price[candidate] -= delta
                else:
                    least[candidate] -= delta
            column = next_column
            if owner[column] == 0:
                break
        while column:
            previous = way[column]
            owner[column] = owner[previous]
            column = previous
    result = [0] * rows
    for column in range(1, columns + 1):
        if owner[column]:
            result[owner[column] - 1] = column - 1
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the base's final netlist")
    parser.add_argument("def_file", help="the base's final DEF")
    parser.add_argument("--split-um", type=float, required=True,
                        help="gates below this y take the south leaf buffer, the rest the north one")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for the spares' sizes")
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
    sizes = {}
    for path in args.lef:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))

    # centres of the placed cells, and of the east spares of each kind
    places = {}
    east = {"NAND2": {}, "INV": {}}
    for name, (master, status, x, y, orient) in read_components(args.def_file).items():
        if status not in ("PLACED", "FIXED"):
            continue
        if master not in sizes:
            sys.exit(f"dose gates: no LEF size for {master}")
        width, height = sizes[master]
        centre = (int(x) / DEF_UNITS + width / 2, int(y) / DEF_UNITS + height / 2)
        name = name.replace("\\", "")
        places[name] = centre
        match = re.fullmatch(r"spare_e\d+_(nand2|inv)_\d+", name)
        if match:
            east[match.group(1).upper()][name] = centre

    def driver(net):
        name = drivers.get(net)
        if name is None:
            sys.exit(f"dose gates: net {net} has no driver")
        return name, instances[name][0], instances[name][1]

    def is_flop_output(net):
        name = drivers.get(net)
        return name is not None and instances[name][0].startswith("SDFH")

    lines = []
    bits = []
    kinds = {"AO21": 0, "AO22": 0}
    for bit in range(BITS):
        flop = f"u_dose_out.dose_data_q[{bit}]$_DFFE_PP_"
        if flop not in instances:
            sys.exit(f"dose gates: {flop} is missing")
        own = instances[flop][1]["QN"]
        mux, mux_cell, mux_pins = driver(instances[flop][1]["D"])

        # find the data input of the load multiplexer and its polarity
        if mux_cell.startswith("AO21"):
            term, term_cell, term_pins = driver(mux_pins["B"])
            if not term_cell.startswith("NOR2"):
                sys.exit(f"dose gates: bit {bit}: {mux} B is not driven by a NOR2")
            data_pins = [pin for pin in ("A", "B") if is_flop_output(term_pins[pin])]
            if len(data_pins) != 1:
                sys.exit(f"dose gates: bit {bit}: no single data input on {term}")
            target = f"{term}/{data_pins[0]}"
            inverted = True
        elif mux_cell.startswith("AO22"):
            data_pins = []
            for pin in ("B1", "B2"):
                name, cell, pins = driver(mux_pins[pin])
                if cell.startswith("INV") and is_flop_output(pins["A"]) and pins["A"] != own:
                    data_pins.append(pin)
            if len(data_pins) != 1:
                sys.exit(f"dose gates: bit {bit}: no single data input on {mux}")
            target = f"{mux}/{data_pins[0]}"
            inverted = False
        else:
            sys.exit(f"dose gates: bit {bit}: {mux} is a {mux_cell}, not an AO21 or AO22")
        kinds[mux_cell[:4]] += 1
        bits.append((bit, flop, mux, mux_cell, target, inverted))

    # Give each bit an east NAND2 and inverter so that the wire to the load
    # multiplexers is shortest in total.
    chosen = {}
    for kind in ("NAND2", "INV"):
        spares = sorted(east[kind])
        if len(spares) < BITS:
            sys.exit(f"dose gates: {len(spares)} east {kind} spares for {BITS} bits")
        costs = []
        for bit, flop, mux, mux_cell, target, inverted in bits:
            anchor = places[target.split("/")[0]]
            costs.append([abs(anchor[0] - east[kind][spare][0]) + abs(anchor[1] - east[kind][spare][1])
                          for spare in spares])
        for row, column in enumerate(assign(costs)):
            chosen[(kind, bits[row][0])] = (spares[column], costs[row][column])

    for bit, flop, mux, mux_cell, target, inverted in bits:
        gate_spare, gate_gap = chosen[("NAND2", bit)]
        inverter_spare, inverter_gap = chosen[("INV", bit)]
        gate_at = "%.3f %.3f" % east["NAND2"][gate_spare]
        inverter_at = "%.3f %.3f" % east["INV"][inverter_spare]

        leaf = "blank_leaf_south" if places[flop][1] < args.split_um else "blank_leaf_north"
        lines.append("")
        lines.append(f"# bit {bit}: {mux_cell.split('_')[0]} {mux}, data on {target}")
        lines.append(f"spare gate{bit} NAND2 at {gate_at} in east  # {gate_spare}, {gate_gap:.1f} um")
        lines.append(f"spare inverter{bit} INV at {inverter_at} in east  # {inverter_spare}, {inverter_gap:.1f} um")
        if inverted:
            # Inverted data: restore it, then gate to the inverted form the NOR2 takes.
            lines.append(f"net dose{bit}_level")
            lines.append(f"connect inverter{bit}/A {target}")
            lines.append(f"connect inverter{bit}/Y dose{bit}_level")
            lines.append(f"connect gate{bit}/A dose{bit}_level")
            lines.append(f"connect gate{bit}/B {leaf}")
            lines.append(f"net dose{bit}_shown_n")
            lines.append(f"connect gate{bit}/Y dose{bit}_shown_n")
            lines.append(f"move {target} dose{bit}_shown_n")
        else:
            lines.append(f"connect gate{bit}/A {target}")
            lines.append(f"connect gate{bit}/B {leaf}")
            lines.append(f"net dose{bit}_shown_n")
            lines.append(f"connect gate{bit}/Y dose{bit}_shown_n")
            lines.append(f"connect inverter{bit}/A dose{bit}_shown_n")
            lines.append(f"net dose{bit}_shown")
            lines.append(f"connect inverter{bit}/Y dose{bit}_shown")
            lines.append(f"move {target} dose{bit}_shown")

    print(f"# Dose gates, written by scripts/dose_gates.py from the base's final netlist and DEF:")
    print(f"# {kinds['AO21']} bits load through AO21 and NOR2, {kinds['AO22']} through AO22.")
    print("\n".join(lines))
    print(f"dose gates: {BITS} bits, AO21 {kinds['AO21']}, AO22 {kinds['AO22']}", file=sys.stderr)


if __name__ == "__main__":
    main()
