#!/usr/bin/env python3
"""Activity of the memory test's compare in a power window"""

import argparse
import collections
import pathlib
import re
import sys

BUFFER_NAME = re.compile(r"^(hold|split|rebuffer|buffer|max_cap|wire|_)")


def fail(message):
    sys.exit(f"compare activity: FAIL: {message}")


def read_pins(path):
    pins = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    if not path.exists():
        fail(f"{path} is missing")
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "pin", "direction", "net"]:
            fail(f"{path} has the columns {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"{path}:{number}: {len(fields)} fields, unparsed")
            instance, pin, direction, net = fields
            pins[instance].append((pin, direction, net))
            if direction == "input":
                loads[net].append(instance)
    return pins, loads


def read_classes(path):
    classes = {}
    if not path.exists():
        fail(f"{path} is missing")
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:3] != ["instance", "cell", "class"]:
            fail(f"{path} has the columns {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            classes[fields[0]] = fields[2]
    return classes


def outputs(pins, instance):
    return [net for pin, direction, net in pins[instance] if direction == "output"]


def inputs(pins, instance):
    return [net for pin, direction, net in pins[instance] if direction == "input"]


# Follow a select register's output through single-input buffers.
def select_nets(pins, loads, wrapper):
    registers = [name for name in pins if name.startswith(wrapper + ".select_q")]
    if len(registers) != 1:
        fail(f"{len(registers)} select registers in {wrapper}")
    nets = set(outputs(pins, registers[0]))
    pending = list(nets)
    while pending:
        for instance in loads[pending.pop()]:
            if BUFFER_NAME.match(instance) and len(inputs(pins, instance)) == 1:
                for net in outputs(pins, instance):
                    if net not in nets:
                        nets.add(net)
                        pending.append(net)
    return nets


# Collect the nets of the compare: the fan-in cone of the fail register's
# input through combinational cells, up to registers and the macro.
def compare_cone(pins, drivers, classes, wrapper):
    registers = [name for name in pins if name.startswith(wrapper + ".fail_q")]
    if len(registers) != 1:
        fail(f"{len(registers)} fail registers in {wrapper}")
    data = [net for pin, direction, net in pins[registers[0]] if direction == "input" and pin == "D"]
    if len(data) != 1:
        fail(f"no data input on {registers[0]}")
    nets = set()
    pending = list(data)
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        driver = drivers.get(net)
        if driver is None or classes.get(driver) != "combinational":
            continue
        nets.add(net)
        pending.extend(inputs(pins, driver))
    return nets


def count_changes(path, nets):
    codes = collections.defaultdict(list)
    changes = collections.Counter()
    scope = []
    seen_values = False
    if not path.exists():
        fail(f"{path} is missing")
    with path.open() as dump:
        for line in dump:
            if line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                fields = line.split()
                name = fields[4].lstrip("\\")
                if scope and scope[-1] == "dut" and name in nets:
                    codes[fields[3]].append(name)
            elif line.startswith("$enddefinitions"):
                break
        for line in dump:
            if line[:1] in "01xzXZ" and len(line) > 2:
                code = line[1:].strip()
            elif line[:1] == "b":
                code = line.split()[1]
            else:
                continue
            seen_values = True
            for name in codes.get(code, ()):
                changes[name] += 1
    if not seen_values:
        fail(f"{path} holds no values")
    found = set(name for names in codes.values() for name in names)
    return changes, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("split", type=pathlib.Path, help="a window's power split folder (pins.tsv, window.vcd)")
    args = parser.parse_args()

    pins, loads = read_pins(args.split / "pins.tsv")
    classes = read_classes(args.split / "instances.tsv")
    drivers = {net: instance for instance in pins for net in outputs(pins, instance)}
    macros = sorted(name for name in pins if name.endswith(".u_macro"))
    if not macros:
        fail("no macro in the pins table")
    rows = []
    watched = set()
    for macro in macros:
        wrapper = macro[: -len(".u_macro")]
        selects = select_nets(pins, loads, wrapper)
        read_nets = [net for pin, direction, net in pins[macro] if direction == "output" and pin.startswith("rd_out")]
        gates = set(load for net in read_nets for load in loads[net]
                    if any(net_in in selects for net_in in inputs(pins, load)))
        gated = set(net for gate in gates for net in outputs(pins, gate))
        cone = compare_cone(pins, drivers, classes, wrapper)
        rows.append((wrapper, read_nets, gates, gated, cone))
        watched |= gated | set(read_nets) | cone

    # The dump's first value of each net is its start, not a change.
    changes, found = count_changes(args.split / "window.vcd", watched)
    print("compare activity: wrapper, read data changes, gated inputs, compare nets, compare net changes")
    toggling = 0
    for wrapper, read_nets, gates, gated, cone in rows:
        missing = [net for net in gated | set(read_nets) | cone if net not in found]
        if missing:
            fail(f"{len(missing)} nets of {wrapper} are not in the dump, {missing[0]} first")
        cone_changes = sum(changes[net] - 1 for net in cone)
        read_changes = sum(changes[net] - 1 for net in read_nets)
        toggling += cone_changes
        print(f"compare activity: {wrapper:28s} {read_changes:7d} {len(gates):3d} {len(cone):4d} {cone_changes:7d}")
    if toggling:
        print(f"compare activity: FAIL: the compares toggle in this window ({toggling} changes on their nets)")
        return 1
    print("compare activity: PASS: the compares are still in this window")
    return 0


if __name__ == "__main__":
    sys.exit(main())
