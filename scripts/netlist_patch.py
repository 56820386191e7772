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


OUTPUT_PINS = ("Y", "QN", "Q", "L", "H", "CON", "SN")
BUS = re.compile(r"^(.*)\[(\d+):(\d+)\]$")


def register_name(name):
    """RTL name of a register instance, without the synthesis suffix"""
    return name.split("$")[0]


def flag_inversions(netlist, net, flag):
    """Inversions from a flag register to a net through buffers and inverters, or None"""
    inversions = 0
    for _ in range(16):
        name = netlist.drivers.get(net)
        if name is None:
            return None
        _, master, pins = netlist.instances[name]
        if register_name(name) == flag:
            return inversions + (pins.get("QN") == net)
        if set(pins) != {"A", "Y"}:
            return None
        inversions += master.startswith("INV")
        net = pins["A"]
    return None


def flag_input(netlist, register, flag):
    """The gate input in a register's D cone that the flag drives"""
    nets = [netlist.instances[register][2]["D"]]
    for _ in range(4):
        following = []
        for net in nets:
            name = netlist.drivers.get(net)
            if name is None:
                continue
            _, master, pins = netlist.instances[name]
            if "D" in pins:
                continue
            inputs = sorted((pin, value) for pin, value in pins.items() if pin not in OUTPUT_PINS)
            for pin, value in inputs:
                inversions = flag_inversions(netlist, value, flag)
                if inversions is not None:
                    return name, master, pin, inversions
            following.extend(value for _, value in inputs)
        nets = following
    return None


def unzeroed(netlist, bus, flag):
    """Cut the zeroing of a register bus: tie the flag's input to its D logic at the flag-low value"""
    match = BUS.match(bus)
    if not match:
        sys.exit(f"netlist patch: {bus} is not NAME[HIGH:LOW]")
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    if not any(register_name(name) == flag for name in netlist.instances):
        sys.exit(f"netlist patch: flag register {flag} is not in the netlist")
    registers = {register_name(name): name for name in netlist.instances}
    tied = set()
    for bit in range(min(low, high), max(low, high) + 1):
        register = registers.get(f"{base}[{bit}]")
        if register is None:
            sys.exit(f"netlist patch: register {base}[{bit}] is not in the netlist")
        found = flag_input(netlist, register, flag)
        if found is None:
            sys.exit(f"netlist patch: {flag} does not reach the D logic of {register}")
        gate, master, pin, inversions = found
        if (gate, pin) in tied:
            continue
        tied.add((gate, pin))
        value = "1'b1" if inversions % 2 else "1'b0"
        netlist.set_pin(gate, pin, value)
        print(f"netlist patch: {pin} of {gate} ({master}) before {base}[{bit}] tied to {value}, so {flag} no longer zeroes it")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--tie-scan-input", type=int, metavar="CHAIN", help="needs --chains")
    fault.add_argument("--unknown-register", metavar="PORT")
    fault.add_argument("--reset-into-gate", action="store_true")
    fault.add_argument("--unzeroed", metavar="BUS", help="register bus NAME[HIGH:LOW], needs --flag")
    parser.add_argument("--chains", type=pathlib.Path)
    parser.add_argument("--flag", metavar="REGISTER", help="register whose high value zeroes the bus")
    args = parser.parse_args()

    netlist = Netlist(args.netlist.read_text())
    if args.tie_scan_input is not None:
        if args.chains is None:
            sys.exit("netlist patch: --tie-scan-input needs --chains")
        tie_scan_input(netlist, args.chains, args.tie_scan_input)
    elif args.reset_into_gate:
        reset_into_gate(netlist)
    elif args.unzeroed:
        if args.flag is None:
            sys.exit("netlist patch: --unzeroed needs --flag")
        unzeroed(netlist, args.unzeroed, args.flag)
    else:
        unknown_register(netlist, args.unknown_register)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(netlist.text())


if __name__ == "__main__":
    main()
