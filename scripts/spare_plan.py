#!/usr/bin/env python3
"""Spare cell plan"""

import argparse
import collections
import re
import sys

import numpy as np

import def_components

GRID_MIX = {"INV": 2, "NAND2": 1, "NOR2": 1, "AOI21": 1, "OAI21": 1, "XOR2": 1, "BUF": 1, "SDF": 1}
CLUSTER_MIX = {kind: 2 * count for kind, count in GRID_MIX.items()}
EAST_MIX = {"INV": 5, "NAND2": 5, "NOR2": 5, "XOR2": 5}
EAST_MODULES = 8
KIND_ORDER = ["INV", "NAND2", "NOR2", "AOI21", "OAI21", "XOR2", "BUF", "SDF"]


def parse_def(path, lefs):
    units = None
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                fields = line.split()
                x, y, count, step = float(fields[3]), float(fields[4]), int(fields[7]), float(fields[11])
                rows.append((x, y, count, step))
    if units is None or not rows:
        sys.exit("spare plan: %s has no units or rows" % path)
    try:
        components = def_components.read_components(path)
        blocks = def_components.read_block_masters(lefs)
        expected = def_components.sram_count()
    except def_components.DefError as error:
        sys.exit("spare plan: %s" % error)
    macros = [name for name, (master, *place) in components.items() if master in blocks]
    if len(macros) != expected:
        sys.exit("spare plan: %s holds %d SRAMs, %d expected" % (path, len(macros), expected))
    registers = {name: (float(x), float(y)) for name, (master, status, x, y, orient) in components.items()
                 if master.startswith("SDFH")}
    return units, rows, macros, registers


def gate_mix(netlist):
    counts = collections.Counter()
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s+([A-Za-z0-9]+?)(x\d+|xp\d+)?(?:[a-z0-9]*)?_ASAP7_75t_[A-Z]+\s", line)
            if match:
                counts[match.group(1)] += 1
    return counts


def centroid(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return sum(xs) / len(xs), sum(ys) / len(ys)


def mix_text(mix):
    return " ".join("%s:%d" % (kind, mix[kind]) for kind in KIND_ORDER if mix.get(kind))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every macro master in the DEF")
    parser.add_argument("--reach", type=float, default=20.0)
    parser.add_argument("--margin", type=float, default=3.0)
    parser.add_argument("--row-height", type=float, default=0.27)
    parser.add_argument("--min-spares", type=int, default=0, help="add grid modules until the plan holds this many spares")
    parser.add_argument("--layout", default="the 1.0 GHz layout", help="the layout named in the plan's header")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    units, rows, macros, registers = parse_def(args.def_file, args.lef)
    print("spare plan: read %d rows, %d macros, %d scan flops from %s" % (len(rows), len(macros), len(registers), args.def_file))

    # Sample the standard-cell rows every micron
    samples = []
    for x, y, count, step in rows:
        left = x / units
        right = (x + count * step) / units
        centre_y = y / units + args.row_height / 2
        for sample_x in np.arange(left + 0.5, right, 1.0):
            samples.append((sample_x, centre_y))
    samples = np.array(samples)
    print("spare plan: %d sample points in the rows" % len(samples))

    # Anchor the clusters on their registers
    dose = [xy for name, xy in registers.items() if name.startswith("u_dose_out.dose_data_q")]
    port = [xy for name, xy in registers.items() if name.startswith("u_regs.")]
    control = [xy for name, xy in registers.items()
               if name.startswith("u_cal_store.address_q") or name.startswith("u_cal_store.write_q")]
    if len(dose) != 40 or not port or not control:
        sys.exit("spare plan: found %d dose output, %d register port and %d calibration control registers"
                 % (len(dose), len(port), len(control)))
    dose = np.array(dose) / units
    modules = []

    # Place the east modules in two columns beside the dose output registers
    low_y, high_y = dose[:, 1].min(), dose[:, 1].max()
    left_x, right_x = dose[:, 0].min(), dose[:, 0].max()
    columns = [left_x - 6.0, (left_x + right_x) / 2]
    per_column = EAST_MODULES // len(columns)
    for column, x in enumerate(columns):
        for index in range(per_column):
            y = low_y + (high_y - low_y) * (index + 0.5) / per_column
            modules.append(("e%d" % len(modules), "east", x, y, EAST_MIX))

    # Put a double module at the register port and at the calibration control
    def in_rows(point):
        return samples[np.abs(samples - point).sum(axis=1).argmin()]
    port_x, port_y = in_rows(np.array(centroid(port)) / units)
    modules.append(("r0", "register", port_x, port_y, CLUSTER_MIX))
    control_x, control_y = in_rows(np.array(centroid(control)) / units)
    modules.append(("c0", "calibration", control_x, control_y, CLUSTER_MIX))

    # Cover the rows with a diagonal lattice, keeping points that land in a row
    reach = args.reach - args.margin
    grid = [np.array([m[2], m[3]]) for m in modules if m[4] is CLUSTER_MIX]
    x_low, y_low = samples.min(axis=0)
    x_high, y_high = samples.max(axis=0)
    lattice = []
    for j, y in enumerate(np.arange(y_low + reach / 2, y_high + reach, reach)):
        offset = 0.0 if j % 2 == 0 else reach
        for x in np.arange(x_low + reach / 2 + offset - 2 * reach, x_high + 2 * reach, 2 * reach):
            lattice.append((x, y))
    for point in lattice:
        distance = np.abs(samples - point).sum(axis=1)
        if distance.min() <= reach:
            grid.append(samples[distance.argmin()])

    # Add points where a sample is still out of reach, each covering the most
    def distances_to_grid():
        best = np.full(len(samples), np.inf)
        for point in grid:
            best = np.minimum(best, np.abs(samples - point).sum(axis=1))
        return best
    best = distances_to_grid()
    added = 0
    while best.max() > reach:
        open_samples = samples[best > reach]
        gains = [(np.abs(open_samples - candidate).sum(axis=1) <= reach).sum() for candidate in open_samples]
        grid.append(open_samples[int(np.argmax(gains))])
        best = distances_to_grid()
        added += 1
    cluster_count = sum(1 for m in modules if m[4] is CLUSTER_MIX)

    # Add grid points where the rows lie furthest from the grid until the
    # plan holds the spares that the placed cell count asks for
    def planned_spares():
        return sum(sum(m[4].values()) for m in modules) + (len(grid) - cluster_count) * sum(GRID_MIX.values())
    filled = 0
    while planned_spares() < args.min_spares:
        grid.append(samples[int(np.argmax(best))])
        best = distances_to_grid()
        filled += 1
    if filled:
        print("spare plan: %d grid modules added to reach %d spares" % (filled, args.min_spares))
    for index, point in enumerate(grid[cluster_count:]):
        modules.append(("g%02d" % index, "grid", float(point[0]), float(point[1]), GRID_MIX))
    print("spare plan: %d grid modules (%d added for gaps), reach %.1f um at most from the plan points"
          % (len(grid) - cluster_count, added, best.max()))

    # Write the plan
    mix = gate_mix(args.netlist)
    total_mix = sum(mix.values())
    counts = collections.Counter()
    for module in modules:
        for kind, count in module[4].items():
            counts[kind] += count
    cells = sum(counts.values())
    with open(args.output, "w") as out:
        out.write("# Spare cell plan\n")
        out.write("# Written by scripts/spare_plan.py from %s; change the generator, not this file.\n" % args.layout)
        out.write("# Synthesized gate mix: %s of %d cells\n" % (
            ", ".join("%s %.1f%%" % (kind, 100.0 * n / total_mix) for kind, n in mix.most_common(8)), total_mix))
        out.write("# Spares: %d cells and %d tie cells, %s\n" % (cells, len(modules), mix_text(counts)))
        out.write("# module region x_um y_um kind:count ...\n")
        for name, region, x, y, module_mix in modules:
            out.write("%s %s %.2f %.2f %s\n" % (name, region, x, y, mix_text(module_mix)))
    print("spare plan: %d modules, %d spares and %d tie cells written to %s" % (len(modules), cells, len(modules), args.output))


if __name__ == "__main__":
    main()
