#!/usr/bin/env python3
"""Workload power split by class and unit"""

import argparse
import collections
import csv
import json
import pathlib
import re
import sys
import tomllib

from stream_window import Dump, Unreadable as StreamUnreadable

# Combinational logic is split by these units, in this order. Their
# instance names carry the RTL's module path. The memory test's wrapper
# registers and gates stand inside the line buffer and calibration store,
# so its unit comes first.
UNITS = [
    ("memory test", re.compile(r"^(u_mbist\.|u_(line_buffer|cal_store)\.u_\w+\."
                               r"(t_\w+|select_q|compare_\w+|compare_q|fail_q|u_mbist_gate)\b)")),
    ("window and line buffers", re.compile(r"^(u_window|u_line\w*)\.")),
    ("calibration store", re.compile(r"^u_cal_store\.")),
    ("resampler", re.compile(r"^g_lane\[\d+\]\.u_resampler\.")),
    ("deconvolution", re.compile(r"^g_lane\[\d+\]\.u_deconv\.")),
    ("quantizer", re.compile(r"^g_lane\[\d+\]\.u_quantizer\.")),
    ("output and control", re.compile(r"^(u_dose_out|u_regs|u_flow_ctrl|u_\w+_sync)\.")),
]
NO_UNIT = "no unit prefix"
SYNTHESIZED = re.compile(r"^_\d+_$")
HOLD_BUFFER = re.compile(r"^hold\d+$")
OUTPUT_PORT_UNIT = "output and control"

# Content of each SRAM macro, by instance
MACRO_CONTENTS = {
    "u_line_buffer.u_bank0.u_macro": "line records, columns 0 mod 4",
    "u_line_buffer.u_bank1.u_macro": "line records, columns 1 mod 4",
    "u_line_buffer.u_bank2.u_macro": "line records, columns 2 mod 4",
    "u_line_buffer.u_bank3.u_macro": "line records, columns 3 mod 4",
    "u_line_buffer.u_error_row.u_macro": "error row",
    "u_cal_store.u_cal0.u_macro": "calibration 0",
    "u_cal_store.u_cal1.u_macro": "calibration 1",
}
MACRO_CLOCK_PIN = "clk"
MACRO_ENABLE_PIN = "ce_in"

CLASSES = ["clock", "register", "combinational", "macro"]
TOOL_GROUPS = {"Clock": "clock", "Sequential": "register", "Combinational": "combinational", "Macro": "macro"}
FIELDS = ["internal", "switching", "leakage", "total"]

# A sum may differ from the tool's group by its six printed digits.
SUM_TOLERANCE = 2e-5


class Unreadable(Exception):
    pass


def read_table(path, columns):
    try:
        with open(path, newline="") as channel:
            reader = csv.reader(channel, delimiter="\t")
            header = next(reader, None)
            if header != columns:
                raise Unreadable(f"{path}: header {header}, expected {columns}")
            rows = []
            for number, row in enumerate(reader, start=2):
                if len(row) != len(columns):
                    raise Unreadable(f"{path} line {number}: {len(row)} fields, expected {len(columns)}")
                rows.append(row)
            return rows
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def read_instances(path):
    instances = {}
    for name, cell, kind, *values in read_table(path, ["instance", "cell", "class", "internal_w", "switching_w",
                                                       "leakage_w", "total_w"]):
        if kind not in CLASSES:
            raise Unreadable(f"{path}: {name} has the unknown class {kind}")
        try:
            power = dict(zip(FIELDS, (float(value) for value in values)))
        except ValueError:
            raise Unreadable(f"{path}: {name} has a power that is not a number")
        if abs(power["internal"] + power["switching"] + power["leakage"] - power["total"]) > 1e-12 + 1e-6 * abs(power["total"]):
            raise Unreadable(f"{path}: the parts of {name} do not add up to its total")
        instances[name] = {"cell": cell, "class": kind, "power": power}
    if not instances:
        raise Unreadable(f"{path} lists no instance")
    return instances


def read_groups(path):
    try:
        groups = json.loads(path.read_text())
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path}: {error}")
    for group in list(TOOL_GROUPS) + ["Pad", "Total"]:
        if group not in groups or any(field not in groups[group] for field in FIELDS):
            raise Unreadable(f"{path} has no complete group {group}")
    return groups


def unit_of(name):
    for unit, pattern in UNITS:
        if pattern.match(name):
            return unit
    if "." in name:
        raise Unreadable(f"{name} has a module path that no unit matches")
    return None


# Synthesized gates without a name

def cone_units(instances, pins_path):
    """Count, for each synthesized gate, the endpoints of each unit in its fanout."""
    drivers = {}
    inputs = collections.defaultdict(list)
    endpoints = []
    for instance, pin, direction, net in read_table(pins_path, ["instance", "pin", "direction", "net"]):
        if instance == "":
            if direction == "input":
                drivers[net] = None
            elif direction == "output":
                endpoints.append((OUTPUT_PORT_UNIT, net))
            continue
        if instance not in instances:
            raise Unreadable(f"{pins_path}: pin {pin} of {instance}, which has no power")
        if direction == "output":
            if drivers.get(net) is not None:
                raise Unreadable(f"{pins_path}: net {net} has two drivers")
            drivers[net] = instance
        elif direction == "input":
            inputs[instance].append(net)
        else:
            raise Unreadable(f"{pins_path}: pin {pin} of {instance} has the direction {direction}")

    # Logic that carries no unit of its own is passed through: synthesized
    # gates, repair buffers and spares in use. Every other input is an endpoint.
    passed = {name for name, entry in instances.items()
              if entry["class"] == "combinational" and entry["unit"] is None}
    for name, entry in instances.items():
        if name not in passed:
            unit = entry["unit"] or NO_UNIT
            endpoints.extend((unit, net) for net in inputs[name])

    counts = collections.defaultdict(collections.Counter)
    for unit, net in endpoints:
        seen = set()
        stack = [net]
        while stack:
            driver = drivers.get(stack.pop())
            if driver is None or driver not in passed or driver in seen:
                continue
            seen.add(driver)
            counts[driver][unit] += 1
            stack.extend(inputs[driver])
    return counts


# SRAM accesses in the dump

def macro_accesses(instances, pins_path, vcd_path):
    """Count, for each macro, the rising edges at its clock pin and those with its enable high."""
    macros = {name for name, entry in instances.items() if entry["class"] == "macro"}
    unknown = sorted(macros - set(MACRO_CONTENTS))
    if unknown:
        raise Unreadable(f"no content is known for the macro {', '.join(unknown)}")
    nets = collections.defaultdict(dict)
    for instance, pin, _, net in read_table(pins_path, ["instance", "pin", "direction", "net"]):
        if instance in macros and pin in (MACRO_CLOCK_PIN, MACRO_ENABLE_PIN):
            nets[instance][pin] = net
    for name in sorted(macros):
        if len(nets[name]) != 2:
            raise Unreadable(f"{pins_path} has no {MACRO_CLOCK_PIN} and {MACRO_ENABLE_PIN} nets of {name}")
    names = sorted({net for pins in nets.values() for net in pins.values()})
    try:
        dump = Dump(vcd_path, names, label="power split")
    except StreamUnreadable as error:
        raise Unreadable(str(error))
    values = {name: "x" for name in names}
    counts = {name: {"edges": 0, "accesses": 0} for name in macros}
    start_ns = None
    try:
        for time_ns, changes in dump.steps():
            if start_ns is None:
                start_ns = time_ns
            for name, pins in nets.items():
                if values[pins[MACRO_CLOCK_PIN]] == "0" and changes.get(pins[MACRO_CLOCK_PIN]) == "1":
                    counts[name]["edges"] += 1
                    counts[name]["accesses"] += values[pins[MACRO_ENABLE_PIN]] == "1"
            values.update(changes)
    except StreamUnreadable as error:
        raise Unreadable(str(error))
    return counts, dump.end_ns - start_ns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report_dir", type=pathlib.Path, help="folder of instances.tsv, pins.tsv, groups.json and coverage.txt")
    parser.add_argument("--limits", type=pathlib.Path, required=True, help="sign-off limits with the macro allowance")
    parser.add_argument("--signoff-mw", type=float, help="workload power of the sign-off power check, where one was run")
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("--vcd", type=pathlib.Path, help="dump that the power was read from, for the SRAM accesses")
    args = parser.parse_args()

    def fail(text):
        print(f"power split: FAIL: {text}")
        sys.exit(1)

    try:
        instances = read_instances(args.report_dir / "instances.tsv")
        groups = read_groups(args.report_dir / "groups.json")
        coverage = (args.report_dir / "coverage.txt").read_text().splitlines()
        limits = tomllib.loads(args.limits.read_text())
        for name, entry in instances.items():
            entry["unit"] = unit_of(name) if not SYNTHESIZED.match(name) else None
            entry["hold"] = bool(HOLD_BUFFER.match(name))
        counts = cone_units(instances, args.report_dir / "pins.tsv")
        accesses = None
        if args.vcd is not None:
            print(f"power split: counting SRAM accesses in {args.vcd}")
            accesses, dump_ns = macro_accesses(instances, args.report_dir / "pins.tsv", args.vcd)
    except (Unreadable, OSError, tomllib.TOMLDecodeError) as error:
        fail(str(error))
    print(f"power split: read {len(instances)} instances from {args.report_dir}")

    # Hold each class to the tool's own group
    for group, kind in TOOL_GROUPS.items():
        for field in FIELDS:
            summed = sum(entry["power"][field] for entry in instances.values() if entry["class"] == kind)
            reported = float(groups[group][field])
            if abs(summed - reported) > 1e-10 + SUM_TOLERANCE * abs(reported):
                fail(f"{kind} {field} sums to {summed:.6e} W, the tool's group {group} has {reported:.6e} W")
    if float(groups["Pad"]["total"]) != 0.0:
        fail(f"the tool reports {groups['Pad']['total']} W of pads, which the design has none of")

    # Give each synthesized gate the unit that takes most of its fanout
    order = [unit for unit, _ in UNITS] + [NO_UNIT]
    shared_power = 0.0
    shared_count = 0
    dangling = 0
    synthesized = 0
    for name, entry in instances.items():
        if entry["class"] != "combinational" or not SYNTHESIZED.match(name):
            continue
        synthesized += 1
        reached = counts.get(name)
        if not reached:
            dangling += 1
            continue
        entry["unit"] = max(reached, key=lambda unit: (reached[unit], -order.index(unit)))
        if entry["unit"] == NO_UNIT:
            entry["unit"] = None
        if len(reached) > 1:
            shared_count += 1
            shared_power += entry["power"]["total"]

    # Sum the rows
    # A hold buffer that drives a clock stays in the clock network, whose row
    # holds every cell that drives one.
    rows = collections.OrderedDict()
    rows["Clock network"] = lambda entry: entry["class"] == "clock"
    rows["Hold buffers"] = lambda entry: entry["class"] == "combinational" and entry["hold"]
    rows["Registers"] = lambda entry: entry["class"] == "register"
    for unit in order:
        wanted = None if unit == NO_UNIT else unit
        rows[f"Logic, {unit}"] = lambda entry, wanted=wanted: (entry["class"] == "combinational" and not entry["hold"]
                                                               and entry["unit"] == wanted)
    rows["SRAM macros"] = lambda entry: entry["class"] == "macro"
    sums = {}
    for row, belongs in rows.items():
        members = [entry for entry in instances.values() if belongs(entry)]
        sums[row] = {field: 1e3 * sum(entry["power"][field] for entry in members) for field in FIELDS}
        sums[row]["cells"] = len(members)
    total = {field: 1e3 * sum(entry["power"][field] for entry in instances.values()) for field in FIELDS}
    total["cells"] = len(instances)
    if sum(row["cells"] for row in sums.values()) != total["cells"]:
        fail(f"the rows hold {sum(row['cells'] for row in sums.values())} instances of {total['cells']}")
    for field in FIELDS:
        summed = sum(row[field] for row in sums.values())
        reported = 1e3 * float(groups["Total"][field])
        if abs(summed - total[field]) > 1e-9 or abs(summed - reported) > 1e-7 + SUM_TOLERANCE * abs(reported):
            fail(f"the rows' {field} power sums to {summed:.6f} mW, the tool's total is {reported:.6f} mW")

    # Add the sign-off's allowance for each macro
    allowance_mw = limits.get("power", {}).get("macro_mw", {})
    macro_cells = collections.Counter(entry["cell"] for entry in instances.values() if entry["class"] == "macro")
    allowance = 0.0
    allowance_text = []
    for cell, count in sorted(macro_cells.items()):
        if cell in allowance_mw:
            allowance += count * float(allowance_mw[cell])
            allowance_text.append(f"{count} x {float(allowance_mw[cell]):.1f} mW ({cell})")
    with_allowance = total["total"] + allowance
    difference = None if args.signoff_mw is None else with_allowance - args.signoff_mw

    # Write the table
    lines = [args.title, ""]
    lines.append(f"{'Row':<36} {'Cells':>7} {'Internal':>10} {'Switching':>10} {'Leakage':>10} {'Total':>10} {'Share':>7}")
    lines.append(f"{'':<36} {'':>7} {'mW':>10} {'mW':>10} {'mW':>10} {'mW':>10} {'%':>7}")
    rule = "-" * len(lines[-1])
    lines.append(rule)
    for row, values in list(sums.items()) + [("Total", total)]:
        if row == "Total":
            lines.append(rule)
        share = 100.0 * values["total"] / total["total"]
        lines.append(f"{row:<36} {values['cells']:>7d} {values['internal']:>10.4f} {values['switching']:>10.4f} "
                     f"{values['leakage']:>10.4f} {values['total']:>10.4f} {share:>7.2f}")
    lines.append("")
    lines.append(f"{'Sign-off macro allowance':<36} {', '.join(allowance_text) or 'none':>40} {allowance:>10.4f}")
    lines.append(f"{'Total with the allowance':<36} {'':>40} {with_allowance:>10.4f}")
    if difference is None:
        lines.append(f"{'Sign-off power check':<36} {'not run for this window':>40}")
    else:
        lines.append(f"{'Sign-off power check':<36} {'':>40} {args.signoff_mw:>10.4f}")
        lines.append(f"{'Difference':<36} {'':>40} {difference:>+10.4f} ({100.0 * difference / args.signoff_mw:+.2f}%)")

    # List each macro against its accesses
    if accesses is not None:
        lines.append("")
        lines.append(f"SRAM macros over the dump's {dump_ns:.3f} ns, edges and accesses at each clock pin")
        lines.append("")
        lines.append(f"{'Instance':<36} {'Content':<30} {'Edges':>6} {'Accesses':>8} {'Accessed':>8} "
                     f"{'Internal':>9} {'Total':>9} {'Energy':>9}")
        lines.append(f"{'':<36} {'':<30} {'':>6} {'':>8} {'%':>8} {'mW':>9} {'mW':>9} {'pJ/cycle':>9}")
        rule = "-" * len(lines[-1])
        lines.append(rule)
        for name in sorted(accesses, key=lambda name: list(MACRO_CONTENTS).index(name)):
            count = accesses[name]
            power = instances[name]["power"]
            share = 100.0 * count["accesses"] / count["edges"] if count["edges"] else 0.0
            energy = 1e3 * power["internal"] * dump_ns / count["edges"] if count["edges"] else 0.0
            lines.append(f"{name:<36} {MACRO_CONTENTS[name]:<30} {count['edges']:>6d} {count['accesses']:>8d} "
                         f"{share:>8.2f} {1e3 * power['internal']:>9.4f} {1e3 * power['total']:>9.4f} {energy:>9.4f}")
        lines.append(rule)
        lines.append("Edges are rising edges at the macro's clock pin, and an access is an edge with ce_in high. Energy is")
        lines.append("the macro's internal energy over the dump for each clock cycle at its pin.")

    lines.append("")
    lines.append(f"Synthesized gates without a unit prefix, each given the unit of most of the registers, "
                 f"SRAM pins and output ports in its fanout: {synthesized}")
    lines.append(f"Of these, gates that feed more than one unit: {shared_count} ({1e3 * shared_power:.4f} mW)")
    lines.append(f"Of these, gates that feed no unit and stay in the row without a unit prefix: {dangling}")
    hold_cells = sum(entry["hold"] for entry in instances.values())
    lines.append(f"Hold buffers are the cells of hold repair (named hold<N>), which the logic rows leave out: "
                 f"{sums['Hold buffers']['cells']}")
    lines.append(f"Of the hold<N> cells, those that drive a clock and stay in the clock network: "
                 f"{hold_cells - sums['Hold buffers']['cells']}")
    lines.extend(coverage)
    try:
        args.output.write_text("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"cannot write {args.output}: {error.strerror}")
    for row in ("Clock network", "Hold buffers"):
        print(f"power split: {row.lower()} {sums[row]['total']:.3f} mW, "
              f"{100.0 * sums[row]['total'] / total['total']:.2f}% of {total['total']:.3f} mW")
    against = "no sign-off figure" if difference is None else f"against {args.signoff_mw} mW ({difference:+.3f} mW)"
    print(f"power split: total {total['total']:.3f} mW, {with_allowance:.3f} mW with the sign-off's "
          f"{allowance:.1f} mW macro allowance, {against}")
    print(f"power split: wrote {args.output}")


if __name__ == "__main__":
    main()
