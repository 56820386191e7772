#!/usr/bin/env python3
"""Hold buffers ahead of the SRAM macro inputs"""

import argparse
import collections
import re
import sys

from def_components import DefError, read_block_masters, read_components, sram_count

MACRO_OUTPUTS = re.compile(r"^rd_out\[\d+\]$")
MACRO_CLOCK = "clk"
HOLD_NAME = re.compile(r"^hold\d+$")
BUFFER_MASTER = re.compile(r"^BUFx\w+_ASAP7_75t_\w+$")


class Unreadable(Exception):
    pass


def read_nets(path):
    """Return, for each net of a DEF, its (instance, pin) pairs."""
    nets = {}
    inside = False
    statement = ""
    try:
        source = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS":
                inside = True
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if not inside:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if text.startswith("- "):
                nets[text.split()[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
    if not nets:
        raise Unreadable(f"{path} has no COMPONENTS or NETS section")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every macro master in the DEF")
    arguments = parser.parse_args()

    try:
        print(f"macro hold buffers: reading {arguments.def_file}")
        expected = sram_count()
        blocks = read_block_masters(arguments.lef)
        masters = {name: entry[0] for name, entry in read_components(arguments.def_file).items()}
        nets = read_nets(arguments.def_file)
    except (Unreadable, DefError) as error:
        print(f"macro hold buffers: FAIL: {error}")
        return 1

    # index each pin's net
    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net

    # find the SRAMs by the class of their masters
    macros = sorted(name for name, master in masters.items() if master in blocks)
    if len(macros) != expected:
        print(f"macro hold buffers: FAIL: {arguments.def_file} holds {len(macros)} SRAMs, {expected} expected")
        return 1

    # walk back from each macro input through hold buffers
    found = collections.defaultdict(set)
    inputs = collections.Counter()
    for (instance, pin), net in net_of.items():
        if instance not in macros or pin == MACRO_CLOCK or MACRO_OUTPUTS.match(pin):
            continue
        inputs[instance] += 1
        while True:
            drivers = [(other, other_pin) for other, other_pin in nets[net]
                       if other_pin == "Y" and HOLD_NAME.match(other) and BUFFER_MASTER.match(masters.get(other, ""))]
            if not drivers:
                break
            buffer = drivers[0][0]
            if buffer in found[instance]:
                break
            found[instance].add(buffer)
            net = net_of.get((buffer, "A"))
            if net is None:
                print(f"macro hold buffers: FAIL: {buffer} has no net on its input")
                return 1

    total_inputs = sum(inputs.values())
    total = 0
    for instance in macros:
        print(f"macro hold buffers: {instance}: {len(found[instance])} hold buffers ahead of {inputs[instance]} connected inputs")
        total += len(found[instance])
    every = sum(1 for name, master in masters.items() if HOLD_NAME.match(name) and BUFFER_MASTER.match(master))
    print(f"macro hold buffers: {total} ahead of {total_inputs} macro inputs of {len(macros)} SRAMs, of {every} hold buffers in the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
