#!/usr/bin/env python3
"""Reset assertion path check"""

import collections
import gzip
import re
import sys

LIB_KEY = re.compile(r"\s*(?:direction|function|clear|preset|next_state|data_in"
                     r"|clock_gating_integrated_cell|is_macro_cell)\s*:")
LIB_TOKEN = re.compile(r'\b(\w+)\s*\(([^)]*)\)\s*\{|(\})|\b(\w+)\s*:\s*("[^"]*"|[^;\n]*?)\s*(?:;|\n)')
SEQUENTIAL = {"ff": "flop", "ff_bank": "flop", "latch": "latch", "latch_bank": "latch",
              "statetable": "clock gate", "memory": "macro"}
NAME = r"\\\S+|[A-Za-z_][\w$]*"
BITS = re.compile(rf"({NAME})\s*(?:\[(\d+)(?::(\d+))?\])?|(\d+)'[bdh][0-9a-fxz_]+", re.I)
DECLARATION = re.compile(rf"(input|output|wire)\s*(?:\[(\d+):(\d+)\])?\s*"
                         rf"((?:{NAME})(?:\s*,\s*(?:{NAME}))*)")
INSTANCE = re.compile(rf"([A-Za-z_]\w*)\s+({NAME})\s*\((.*)\)", re.S)
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(([^()]*)\)\s*(?:,|$)")
ALLOWED = ("synchronizer stage", "first stage")


def give_up(message):
    print(f"reset assertion: cannot judge: {message}")
    sys.exit(2)


def span(first, last):
    step = 1 if last >= first else -1
    return range(first, last + step, step)


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            with (gzip.open if path.endswith(".gz") else open)(path, "rt") as stream:
                lines = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S).split("\n")
        except OSError as error:
            give_up(error)

        # keep group lines and the few attributes read below
        text = "\n".join(line for line in lines if "{" in line or "}" in line or LIB_KEY.match(line))
        stack = []
        for group, args, close, key, value in LIB_TOKEN.findall(text):
            names = [name.strip(' "') for name in args.split(",")]
            if group == "cell":
                cell = cells[names[0]] = {"kind": "logic", "pins": {}, "function": {},
                                          "async": set(), "data": set()}
            elif group in ("pin", "bus"):
                pins = names
            elif group in SEQUENTIAL and "cell" in stack and cell["kind"] != "macro":
                cell["kind"] = SEQUENTIAL[group]
            elif key and "cell" in stack:
                if key == "direction" and stack[-1] in ("pin", "bus"):
                    cell["pins"].update((pin, value) for pin in pins)
                elif key == "function" and stack[-1] == "pin":
                    cell["function"][pins[0]] = value.strip('"').replace(" ", "")
                elif key in ("clear", "preset") and stack[-1].startswith("ff"):
                    cell["async"] |= set(re.findall(r"[A-Za-z_]\w*", value))
                elif key in ("next_state", "data_in") and stack[-1] in SEQUENTIAL:
                    cell["data"] |= set(re.findall(r"[A-Za-z_]\w*", value))
                elif key == "clock_gating_integrated_cell" or key == "is_macro_cell" and value == "true":
                    cell["kind"] = "clock gate" if key.startswith("clock") else "macro"
            if group:
                stack.append(group)
            elif close and not stack:
                give_up(f"{path}: unbalanced braces")
            elif close:
                stack.pop()
        if stack or not cells:
            give_up(f"{path}: unbalanced braces or no cells")

    # mark async flops, buffers and inverters
    for cell in cells.values():
        if cell["kind"] == "flop" and cell["async"]:
            cell["kind"] = "async flop"
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        if cell["kind"] == "logic" and len(inputs) == 1 and len(outputs) == 1:
            if cell["function"].get(outputs[0], "").strip("()") in (inputs[0], "!" + inputs[0]):
                cell["kind"] = "repeater"
    return cells


def read_netlist(path, cells):
    try:
        with open(path) as stream:
            text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", stream.read(), flags=re.S)
    except OSError as error:
        give_up(error)
    ranges, outputs, instances, aliases = {}, [], [], []

    # expand an expression into bit names, constants as unique objects
    def bits_of(expression):
        expression = expression.strip()
        if expression.startswith("{") and expression.endswith("}"):
            expression = expression[1:-1]
        bits = []
        for item in expression.split(",") if expression else []:
            match = BITS.fullmatch(item.strip())
            if not match:
                give_up(f"{path}: cannot read '{item.strip()}'")
            name, first, last, width = match.groups()
            name = name and name.lstrip("\\")
            if width:
                bits += [object() for _ in range(int(width))]
            elif first is not None:
                bits += [f"{name} [{index}]" for index in span(int(first), int(last or first))]
            elif ranges.get(name):
                bits += [f"{name} [{index}]" for index in span(*ranges[name])]
            else:
                bits.append(name)
        return bits

    # read one flat module statement by statement
    statements = [statement.strip() for statement in text.split(";")]
    if not re.fullmatch(r"module\s+\S+\s*\([^()]*\)", statements[0]) or statements[-1] != "endmodule":
        give_up(f"{path}: not a single flat module")
    for statement in statements[1:-1]:
        declaration = DECLARATION.fullmatch(statement)
        assignment = re.fullmatch(r"assign\s+([^=]+)=(.+)", statement, re.S)
        instance = INSTANCE.fullmatch(statement)
        if declaration:
            kind, first, last, names = declaration.groups()
            for name in (name.strip() for name in names.split(",")):
                ranges[name.lstrip("\\")] = first and (int(first), int(last))
                outputs += [name] if kind == "output" else []
        elif assignment:
            left, right = bits_of(assignment.group(1)), bits_of(assignment.group(2))
            if len(left) != len(right):
                give_up(f"{path}: assign of {len(right)} bits to {len(left)} in '{statement}'")
            aliases += zip(left, right)
        elif instance and instance[1] in cells and not CONNECTION.sub("", instance[3]).strip():
            cell, name, body = instance.groups()
            pins = []
            for pin, expression in CONNECTION.findall(body):
                if cells[cell]["pins"].get(pin) not in ("input", "output"):
                    give_up(f"{path}: pin {pin} of {cell} is not an input or output")
                bits = bits_of(expression)
                labels = [f"{pin}[{index}]" for index in span(len(bits) - 1, 0)] if len(bits) > 1 else [pin]
                pins += zip(labels, [pin] * len(bits), bits)
            instances.append({"name": name.lstrip("\\"), "cell": cell, "pins": pins})
        else:
            give_up(f"{path}: unknown cell or statement '{' '.join(statement.split())[:80]}'")
    return instances, aliases, [(bit, bit.replace(" ", "")) for port in outputs for bit in bits_of(port)]


def main():
    if len(sys.argv) < 3:
        give_up("usage: reset_assertion.py NETLIST.v LIB [LIB ...]")
    print(f"reset assertion: reading {len(sys.argv) - 2} Liberty files")
    cells = read_liberty(sys.argv[2:])
    print(f"reset assertion: {len(cells)} cells, reading {sys.argv[1]}")
    instances, aliases, port_bits = read_netlist(sys.argv[1], cells)
    print(f"reset assertion: {len(instances)} instances, {len(aliases)} assigned bits")

    # join nets named by assign
    alias = {}

    def net_of(bit):
        while bit in alias:
            bit = alias[bit]
        return bit

    for left, right in aliases:
        if net_of(left) != net_of(right):
            alias[net_of(left)] = net_of(right)

    # index outputs and loads by net
    outputs = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for instance in instances:
        for label, pin, bit in instance["pins"]:
            if cells[instance["cell"]]["pins"][pin] == "output":
                outputs[instance["name"]].append(net_of(bit))
            else:
                loads[net_of(bit)].append((instance, label, pin))
    for bit, label in port_bits:
        loads[net_of(bit)].append((None, label, None))

    def kind(instance):
        return cells[instance["cell"]]["kind"] if instance else "output port"

    # walk forward from nets through the given kinds of cell
    def reach(nets, through):
        nets, seen, passed, found = list(nets), set(), set(), []
        while nets:
            net = nets.pop()
            if net not in seen:
                seen.add(net)
                for instance, label, pin in loads[net]:
                    if kind(instance) in through:
                        passed.add(instance["name"])
                        nets += outputs[instance["name"]]
                    else:
                        found.append((instance, label, pin))
        return seen, passed, found

    # follow each async flop through combinational logic
    sources = [instance["name"] for instance in instances if kind(instance) == "async flop"]
    print(f"reset assertion: {len(sources)} asynchronous flops")
    if not sources:
        print("reset assertion: FAIL (no asynchronous flops found)")
        return 1
    cone_nets, cone_cells, endpoints = set(), set(), {}
    for source in sources:
        nets, passed, found = reach(outputs[source], ("logic", "repeater"))
        cone_nets |= nets
        cone_cells |= passed
        keys = set()
        for instance, label, pin in found:
            key = (instance["name"] if instance else "", label)
            keys.add(key)
            endpoints.setdefault(key, (instance, pin, set()))[2].add(source)
        print(f"reset assertion: {len(keys)} endpoints reached from {source}")
    print(f"reset assertion: cone of {len(cone_cells)} cells and {len(cone_nets)} nets")

    # judge each endpoint
    counts = collections.Counter()
    violations = []
    for (name, label), (instance, pin, origins) in sorted(endpoints.items()):
        cell = cells[instance["cell"]] if instance else None
        verdict = f"{kind(instance)} {pin}" if instance else "output port"
        if kind(instance) == "async flop" and pin in cell["data"] | cell["async"]:
            verdict = "synchronizer stage"
        elif kind(instance) == "flop" and pin in cell["data"]:
            behind = reach(outputs[name], ("repeater",))[2]
            load, load_label, load_pin = behind[0] if len(behind) == 1 else (None, None, None)
            second = load not in (None, instance) and kind(load) == "flop"
            if second and load_pin in cells[load["cell"]]["data"]:
                verdict = "first stage"
            elif load_label:
                verdict += f", lone load is {kind(load)} {load_pin or load_label}"
            else:
                verdict += f", output drives {len(behind)} loads"
        counts[verdict.split(",")[0]] += 1
        if verdict not in ALLOWED:
            where = f"{name} {label}" if name else label
            violations.append(f"  {where}: {verdict}, from {', '.join(sorted(origins))}")

    # print the summary
    print("reset assertion: endpoints by kind")
    for verdict, count in sorted(counts.items()):
        print(f"  {verdict:<24} {count:6d}{'  allowed' if verdict in ALLOWED else ''}")
    if not violations:
        print("reset assertion: PASS")
        return 0
    units = collections.Counter(line.split()[0].split(".")[0].rstrip(":") for line in violations)
    listing = ", ".join(f"{unit} {units[unit]}" for unit in sorted(units))
    print(f"reset assertion: violations by unit: {listing}")
    for line in violations[:30]:
        print(line)
    if len(violations) > 30:
        print(f"  ... and {len(violations) - 30} more")
    print(f"reset assertion: FAIL ({len(violations)} endpoints reached without two plain flops)")
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        give_up(f"{type(error).__name__}: {error}")
