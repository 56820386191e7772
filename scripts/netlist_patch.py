#!/usr/bin/env python3
"""Faulty netlist copies for the checks' own failure runs"""

import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)


class Netlist:
    def __init__(self, text):
        self.statements = text.split(";")
        self.instances = {}
        self.drivers = {}
        self.assigns = {}
        for index, statement in enumerate(self.statements):
            assign = ASSIGN.match(statement)
            if assign:
                self.assigns[assign.group(1)] = assign.group(2)
                continue
            match = INSTANCE.match(statement)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
                continue
            master, name = match.group(1), match.group(2).lstrip("\\")
            pins = dict(PIN.findall(match.group(3)))
            self.instances[name] = (index, master, pins)
            for pin in ("Y", "QN", "Q", "L", "H"):
                if pin in pins:
                    self.drivers[pins[pin]] = name

    def text(self):
        return ";".join(self.statements)

    def set_pin(self, name, pin, value):
        index, _, pins = self.instances[name]
        if pin not in pins:
            sys.exit(f"netlist patch: {name} has no pin {pin}")
        pattern = re.compile(r"(\." + pin + r"\s*\()[^()]*?(\))")
        self.statements[index] = pattern.sub(lambda match: match.group(1) + value + match.group(2),
                                             self.statements[index], count=1)


def tie_scan_input(netlist, chains, chain):
    """Tie SI of a chain's first register low"""
    for line in chains.read_text().splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[0] == str(chain):
            first = fields[4].replace("\\", "")
            break
    else:
        sys.exit(f"netlist patch: chain {chain} is not in {chains}")
    if first not in netlist.instances:
        sys.exit(f"netlist patch: register {first} is not in the netlist")
    netlist.set_pin(first, "SI", "1'b0")
    print(f"netlist patch: SI of {first}, first of chain {chain}, tied low")


def unknown_register(netlist, port):
    """Make the register behind an output port load an unknown value"""
    net = netlist.assigns.get(port, port)
    for _ in range(8):
        name = netlist.drivers.get(net)
        if name is None:
            sys.exit(f"netlist patch: nothing drives {port} (net {net})")
        _, master, pins = netlist.instances[name]
        if "D" in pins:
            netlist.set_pin(name, "D", "1'bx")
            print(f"netlist patch: D of {name} ({master}), behind {port}, made unknown")
            return
        if "A" not in pins:
            sys.exit(f"netlist patch: {port} is driven by {name} ({master}), no register or buffer")
        net = pins["A"]
    sys.exit(f"netlist patch: no register within 8 cells of {port}")


def reset_into_gate(netlist):
    """Drive a clock gate's enable from a reset synchronizer's asynchronous output"""
    synchronizers = sorted(name for name, (_, master, pins) in netlist.instances.items()
                           if master.startswith("DFFASR") and "QN" in pins)
    gates = sorted(name for name, (_, _, pins) in netlist.instances.items() if "ENA" in pins)
    if not synchronizers or not gates:
        sys.exit("netlist patch: no asynchronous-clear flop or no clock gate found")
    net = netlist.instances[synchronizers[0]][2]["QN"]
    netlist.set_pin(gates[0], "ENA", net)
    print(f"netlist patch: ENA of {gates[0]} driven from {synchronizers[0]} ({net})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--tie-scan-input", type=int, metavar="CHAIN", help="needs --chains")
    fault.add_argument("--unknown-register", metavar="PORT")
    fault.add_argument("--reset-into-gate", action="store_true")
    parser.add_argument("--chains", type=pathlib.Path)
    args = parser.parse_args()

    netlist = Netlist(args.netlist.read_text())
    if args.tie_scan_input is not None:
        if args.chains is None:
            sys.exit("netlist patch: --tie-scan-input needs --chains")
        tie_scan_input(netlist, args.chains, args.tie_scan_input)
    elif args.reset_into_gate:
        reset_into_gate(netlist)
    else:
        unknown_register(netlist, args.unknown_register)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(netlist.text())


if __name__ == "__main__":
    main()
