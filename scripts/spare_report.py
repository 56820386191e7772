#!/usr/bin/env python3
"""Spare cell report"""

import argparse
import collections
import pathlib
import re
import sys

import numpy as np

import def_components

REACH_UM = 20.0
SAMPLE_STEP_UM = 1.0
GRID_KINDS = ["INV", "NAND2", "NOR2", "AOI21", "OAI21", "XOR2", "BUF", "SDF"]
EAST_KINDS = ["NAND2", "NOR2", "XOR2", "INV"]
EAST_MINIMUM = 40
DOSE_REGISTERS = "u_dose_out.dose_data_q"
DOSE_REGISTER_COUNT = 40
SPARE_COUNT_RANGE = (550, 600)

# cell function of each plan kind, as the kit names it ahead of the drive strength
KIND_FUNCTIONS = {
    "INV": "INV", "NAND2": "NAND2", "NOR2": "NOR2", "AOI21": "AOI21", "OAI21": "OAI21",
    "XOR2": "XOR2", "BUF": "BUF", "SDF": "SDFH", "TIE": "TIELO",
}
PHYSICAL_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")

Component = collections.namedtuple("Component", "name master status x y orient")
Module = collections.namedtuple("Module", "name region x y cells")


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = []

    def note(self, text):
        print(f"spare report: {text}", flush=True)

    def fail(self, text):
        self.failures.append(text)
        print(f"spare report: FAIL: {text}", flush=True)


# Plan

def read_plan(path):
    modules = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        try:
            name, region, x, y = fields[0], fields[1], float(fields[2]), float(fields[3])
        except (IndexError, ValueError):
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
        cells = {}
        for entry in fields[4:]:
            match = re.fullmatch(r"([A-Z0-9]+):(\d+)", entry)
            if not match or match.group(1) not in KIND_FUNCTIONS or match.group(1) == "TIE":
                raise Unreadable(f"{path}:{number}: cannot read '{entry}'")
            cells[match.group(1)] = int(match.group(2))
        if not cells:
            raise Unreadable(f"{path}:{number}: module {name} has no cells")
        modules.append(Module(name, region, x, y, cells))
    if not modules:
        raise Unreadable(f"{path} holds no module")
    return modules


def planned_cells(modules):
    cells = {}
    for module in modules:
        cells[f"spare_{module.name}_tie"] = (module, "TIE")
        for kind, count in module.cells.items():
            for index in range(count):
                cells[f"spare_{module.name}_{kind.lower()}_{index}"] = (module, kind)
    return cells


# Spares that an ECO used: instance, kind and handle, one a line

def read_used(path, planned):
    used = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            raise Unreadable(f"{path}:{number}: cannot read '{line}', expected instance, kind and handle")
        name, kind, handle = fields
        if name not in planned or planned[name][1] == "TIE":
            raise Unreadable(f"{path}:{number}: {name} is no spare of the plan")
        if planned[name][1] != kind:
            raise Unreadable(f"{path}:{number}: {name} is {planned[name][1]} in the plan, not {kind}")
        if name in used:
            raise Unreadable(f"{path}:{number}: {name} is listed twice")
        used[name] = handle
    return used


# LEF masters and sites

def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        macro = site = pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
                masters[macro] = {"size": None, "class": "", "inputs": [], "outputs": []}
            elif fields[0] == "SITE" and macro is None and len(fields) == 2:
                site = fields[1]
            elif fields[0] == "SIZE" and len(fields) >= 4:
                size = (float(fields[1]), float(fields[3].rstrip(";")))
                if macro is not None:
                    masters[macro]["size"] = size
                elif site is not None:
                    sites[site] = size
            elif fields[0] == "CLASS" and macro is not None and pin is None:
                masters[macro]["class"] = " ".join(fields[1:]).rstrip(" ;")
            elif fields[0] == "PIN" and macro is not None:
                pin = {"name": fields[1], "direction": "", "use": "SIGNAL"}
            elif fields[0] == "DIRECTION" and pin is not None:
                pin["direction"] = fields[1]
            elif fields[0] == "USE" and pin is not None:
                pin["use"] = fields[1]
            elif fields[0] == "END" and len(fields) == 2:
                if pin is not None and fields[1] == pin["name"]:
                    if pin["use"] not in ("POWER", "GROUND") and pin["direction"] in ("INPUT", "OUTPUT"):
                        masters[macro][pin["direction"].lower() + "s"].append(pin["name"])
                    pin = None
                elif fields[1] == macro:
                    macro = None
                elif fields[1] == site:
                    site = None
    return masters, sites


# DEF components, rows and the nets of spare cells

def read_def(path):
    units = None
    rows = []
    components = {}
    connections = {}
    section = None
    record = ""
    net = None
    with open(path) as handle:
        for line in handle:
            head = line.split(None, 1)[0] if line.strip() else ""
            if section is None:
                if head == "UNITS":
                    units = float(line.split()[3])
                elif head == "ROW":
                    fields = line.split()
                    rows.append((fields[2], float(fields[3]), float(fields[4]), int(fields[7]), int(fields[9]),
                                 float(fields[11]), float(fields[12])))
                elif head in ("COMPONENTS", "NETS"):
                    section = head
                continue
            if head == "END":
                section = None
                continue

            # one component a record, which may run over several lines
            if section == "COMPONENTS":
                record += line
                if not line.rstrip().endswith(";"):
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", record)
                if not match:
                    raise Unreadable(f"{path}: cannot read component '{record.strip()}'")
                place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", record)
                if place:
                    status, x, y, orient = place.group(1), float(place.group(2)), float(place.group(3)), place.group(4)
                else:
                    status, x, y, orient = "UNPLACED", 0.0, 0.0, "N"
                components[match.group(1)] = Component(match.group(1), match.group(2), status, x, y, orient)
                record = ""

            # the net of every pin of a spare-named cell
            elif section == "NETS":
                if head == "-":
                    net = line.split()[1]
                if "( spare_" in line:
                    for instance, pin in re.findall(r"\(\s*(spare_\S+)\s+(\S+)\s*\)", line.split(" + ", 1)[0]):
                        connections[(instance, pin)] = net
    if units is None or not rows or not components:
        raise Unreadable(f"{path}: no units, rows or components")
    return units, rows, components, connections


def center(component, masters, units):
    width, height = masters[component.master]["size"]
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x / units + width / 2, component.y / units + height / 2


def manhattan(points, others):
    return np.abs(points[:, None, :] - others[None, :, :]).sum(axis=2)


# Match registers to spares within reach along augmenting paths
def match_registers(reachable):
    owner = {}

    def augment(register, seen):
        for spare in np.flatnonzero(reachable[register]):
            if spare in seen:
                continue
            seen.add(spare)
            if spare not in owner or augment(owner[spare], seen):
                owner[spare] = register
                return True
        return False

    return sum(1 for register in range(reachable.shape[0]) if augment(register, set()))


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog=f"Fails when a planned spare is missing or of another kind, a spare-named cell is not in the plan, "
               f"an input of a spare is not on its module's tie net or its output drives a net (spares listed "
               f"with --used are left out of both), the spare count is outside "
               f"{SPARE_COUNT_RANGE[0]} to {SPARE_COUNT_RANGE[1]}, a point of the rows is farther than the reach "
               f"from a spare of a grid kind, or fewer than the east minimum of an east kind lie within the reach "
               f"of the {DOSE_REGISTER_COUNT} dose output registers ({DOSE_REGISTERS}*), one each. "
               f"Distances are Manhattan, between cell centers.")
    parser.add_argument("def_file", type=pathlib.Path, help="the final DEF")
    parser.add_argument("plan", type=pathlib.Path, help="the spare plan")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEFs of every master in the DEF")
    parser.add_argument("--output", type=pathlib.Path, required=True, help="folder for the table")
    parser.add_argument("--reach", type=float, default=REACH_UM, help="reach in um (default %(default)s)")
    parser.add_argument("--step", type=float, default=SAMPLE_STEP_UM, help="sample step along a row in um (default %(default)s)")
    parser.add_argument("--grid-kinds", nargs="+", default=GRID_KINDS, metavar="KIND",
                        help=f"kinds that must reach every row (default {' '.join(GRID_KINDS)})")
    parser.add_argument("--east-kinds", nargs="+", default=EAST_KINDS, metavar="KIND",
                        help=f"kinds counted at the dose output registers (default {' '.join(EAST_KINDS)})")
    parser.add_argument("--east-minimum", type=int, default=EAST_MINIMUM, help="spares of each east kind in reach (default %(default)s)")
    parser.add_argument("--used", type=pathlib.Path, metavar="FILE",
                        help="spares that an ECO used, as its stage lists them (instance, kind, handle a line)")
    args = parser.parse_args()
    report = Report()

    try:
        modules = read_plan(args.plan)
        masters, sites = read_lefs(args.lef)
        units, rows, components, connections = read_def(args.def_file)
    except (OSError, Unreadable) as error:
        report.fail(str(error))
        return 1
    planned = planned_cells(modules)
    used = {}
    if args.used is not None:
        try:
            used = read_used(args.used, planned)
        except (OSError, Unreadable) as error:
            report.fail(str(error))
            return 1
        report.note(f"{len(used)} spares used by the ECO, from {args.used}")
    report.note(f"read {len(components)} components and {len(rows)} rows from {args.def_file}")
    report.note(f"plan {args.plan}: {len(modules)} modules, {sum(1 for kind in planned.values() if kind[1] != 'TIE')} spares and {len(modules)} tie cells")
    unknown = sorted({component.master for component in components.values() if masters.get(component.master, {}).get("size") is None})
    if unknown:
        report.fail(f"{len(unknown)} masters have no size in the LEFs, such as {', '.join(unknown[:3])}")
        return 1

    # Find the SRAMs by the class of their masters, since the reach is judged
    # in the rows beside them
    try:
        expected = def_components.sram_count()
    except def_components.DefError as error:
        report.fail(str(error))
        return 1
    srams = [name for name, component in components.items() if masters[component.master]["class"].startswith("BLOCK")]
    report.note(f"{len(srams)} SRAMs, of {len({components[name].master for name in srams})} masters")
    if len(srams) != expected:
        report.fail(f"the layout holds {len(srams)} SRAMs, {expected} expected")

    # Hold the layout to the plan and its tie nets
    layout_spares = {name: component for name, component in components.items() if name.startswith("spare_")}
    missing = sorted(set(planned) - set(layout_spares))
    extra = sorted(set(layout_spares) - set(planned))
    if missing:
        report.fail(f"{len(missing)} planned cells are not in the layout, such as {', '.join(missing[:3])}")
    if extra:
        report.fail(f"{len(extra)} spare-named cells are not in the plan, such as {', '.join(extra[:3])}")
    wrong_kind = []
    unplaced = []
    untied = []
    driving = []
    unused = []
    for name in sorted(set(planned) & set(layout_spares)):
        module, kind = planned[name]
        component = layout_spares[name]
        if not re.match(KIND_FUNCTIONS[kind] + r"x", component.master):
            wrong_kind.append(f"{name} ({component.master})")
        if component.status == "UNPLACED":
            unplaced.append(name)

        # A used spare's pins are the patch's, but it must drive something.
        if name in used:
            if not any(connections.get((name, pin)) for pin in masters[component.master]["outputs"]):
                unused.append(name)
            continue
        tie_net = f"spare_{module.name}_tie_lo"
        pins = ["L"] if kind == "TIE" else masters[component.master]["inputs"]
        for pin in pins:
            net = connections.get((name, pin))
            if net != tie_net:
                untied.append(f"{name} {pin} ({'open' if net is None else 'on ' + net})")
        if kind != "TIE":
            for pin in masters[component.master]["outputs"]:
                if connections.get((name, pin)) is not None:
                    driving.append(f"{name} {pin} (on {connections[(name, pin)]})")
    if wrong_kind:
        report.fail(f"{len(wrong_kind)} spares are not of their planned kind, such as {', '.join(wrong_kind[:3])}")
    if unplaced:
        report.fail(f"{len(unplaced)} spares are not placed, such as {', '.join(unplaced[:3])}")
    if untied:
        report.fail(f"{len(untied)} pins of spares are not on their module's tie net, such as {', '.join(untied[:3])}")
    if driving:
        report.fail(f"{len(driving)} outputs of spares not listed as used drive a net, such as {', '.join(driving[:3])}")
    if unused:
        report.fail(f"{len(unused)} spares listed as used drive nothing, such as {', '.join(unused[:3])}")
    found = {name: planned[name] for name in planned if name in layout_spares and layout_spares[name].status != "UNPLACED"}
    report.note(f"{len(found)} of {len(planned)} planned cells placed, {len(planned) - len(found)} missing, {len(extra)} not in the plan")

    # Count the spares by kind and region
    row_height = {}
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            report.fail(f"site {site} of the rows is not in the LEFs")
            return 1
        row_height[site] = sites[site][1]
    kinds = [kind for kind in GRID_KINDS if any(kind in module.cells for module in modules)]
    kinds += sorted({kind for module in modules for kind in module.cells} - set(kinds))
    regions = list(dict.fromkeys(module.region for module in modules))
    counts = collections.Counter()
    area = collections.Counter()
    flavors = collections.defaultdict(set)
    for name, (module, kind) in found.items():
        component = layout_spares[name]
        width, height = masters[component.master]["size"]
        counts[(module.region, kind)] += 1
        area["tie" if kind == "TIE" else "spare"] += width * height
        flavors[module.region].add(component.master.rsplit("_", 1)[-1])
    spare_count = sum(count for (region, kind), count in counts.items() if kind != "TIE")
    logic_cells = sum(1 for component in components.values()
                      if not component.name.startswith("spare_") and not PHYSICAL_CELLS.match(component.master)
                      and not masters[component.master]["class"].startswith(("BLOCK", "CORE WELLTAP", "CORE SPACER", "ENDCAP")))
    for region in regions:
        text = " ".join(f"{kind} {counts[(region, kind)]}" for kind in kinds + ["TIE"] if counts[(region, kind)])
        report.note(f"{region}: {text}, flavors {' '.join(sorted(flavors[region]))}")
    text = " ".join(f"{kind} {sum(counts[(region, kind)] for region in regions)}" for kind in kinds)
    report.note(f"all: {text}, {spare_count} spares and {sum(counts[(region, 'TIE')] for region in regions)} tie cells")

    # Count the used and free spares by kind and region
    used_counts = collections.Counter()
    for name in used:
        if name in found:
            module, kind = found[name]
            used_counts[(module.region, kind)] += 1
    usage = []
    if args.used is not None:
        for region in regions + ["all"]:
            picked = regions if region == "all" else [region]
            used_row = [sum(used_counts[(r, kind)] for r in picked) for kind in kinds]
            free_row = [sum(counts[(r, kind)] - used_counts[(r, kind)] for r in picked) for kind in kinds]
            usage.append((region, used_row, free_row))
            used_text = " ".join(f"{kind} {count}" for kind, count in zip(kinds, used_row) if count) or "none"
            free_text = " ".join(f"{kind} {count}" for kind, count in zip(kinds, free_row) if count) or "none"
            report.note(f"{region}: used {used_text} ({sum(used_row)}), free {free_text} ({sum(free_row)})")

    # Compare the area with the core, taken as the box of the rows as the floorplan check measures it
    row_boxes = np.array([(x / units, y / units, (x + count_x * step_x) / units, y / units + row_height[site])
                          for site, x, y, count_x, count_y, step_x, step_y in rows])
    core_area = (row_boxes[:, 2].max() - row_boxes[:, 0].min()) * (row_boxes[:, 3].max() - row_boxes[:, 1].min())
    row_area = ((row_boxes[:, 2] - row_boxes[:, 0]) * (row_boxes[:, 3] - row_boxes[:, 1])).sum()
    report.note(f"area {area['spare']:.1f} um2 of spares and {area['tie']:.1f} um2 of tie cells, "
                f"{100 * (area['spare'] + area['tie']) / core_area:.2f}% of the core ({core_area:.1f} um2, box of the rows), "
                f"{100 * (area['spare'] + area['tie']) / row_area:.2f}% of the row area ({row_area:.1f} um2)")
    report.note(f"{spare_count} spares against {logic_cells} placed cells, {100.0 * spare_count / logic_cells:.2f}%")
    if not SPARE_COUNT_RANGE[0] <= spare_count <= SPARE_COUNT_RANGE[1]:
        report.fail(f"{spare_count} spares, outside {SPARE_COUNT_RANGE[0]} to {SPARE_COUNT_RANGE[1]}")

    # Measure the spread of each module around its plan point
    centers = {name: center(layout_spares[name], masters, units) for name in found}
    spread = {}
    for module in modules:
        members = [name for name, (owner, kind) in found.items() if owner is module]
        if members:
            distances = [abs(centers[name][0] - module.x) + abs(centers[name][1] - module.y) for name in members]
            farthest = int(np.argmax(distances))
            spread[module.name] = (float(np.mean(distances)), distances[farthest], members[farthest])
    widest = sorted(spread, key=lambda name: spread[name][1], reverse=True)[:3]
    report.note("farthest from the plan point: " + ", ".join(
        f"{name} {spread[name][1]:.1f} um ({spread[name][2]})" for name in widest))

    # Sample the rows for the reach of each grid kind
    samples = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        left, right = x / units, (x + count_x * step_x) / units
        for sample_x in np.arange(left + args.step / 2, right, args.step):
            samples.append((sample_x, y / units + row_height[site] / 2))
    samples = np.array(samples)
    report.note(f"{len(samples)} samples every {args.step:g} um along the rows")
    reach_table = []
    for kind in args.grid_kinds:
        names = [name for name, (module, planned_kind) in found.items() if planned_kind == kind]
        if not names:
            report.fail(f"reach {kind}: no {kind} spare is placed")
            reach_table.append((kind, 0, None, None, None))
            continue
        points = np.array([centers[name] for name in names])
        nearest = np.full(len(samples), np.inf)
        nearest_index = np.zeros(len(samples), dtype=int)
        for start in range(0, len(samples), 4096):
            distance = manhattan(samples[start:start + 4096], points)
            nearest[start:start + 4096] = distance.min(axis=1)
            nearest_index[start:start + 4096] = distance.argmin(axis=1)
        worst = int(np.argmax(nearest))
        where = samples[worst]
        reach_table.append((kind, len(names), nearest[worst], where, names[nearest_index[worst]]))
        report.note(f"reach {kind}: {len(names)} spares, farthest sample {nearest[worst]:.1f} um away at "
                    f"({where[0]:.1f}, {where[1]:.2f}), nearest {names[nearest_index[worst]]}")
        if nearest[worst] > args.reach:
            report.fail(f"reach {kind}: ({where[0]:.1f}, {where[1]:.2f}) is {nearest[worst]:.1f} um from the nearest {kind} spare, "
                        f"over {args.reach:g} um")

    # Count the spares beside the dose output registers, and give each register its own
    registers = sorted(name for name in components if name.startswith(DOSE_REGISTERS))
    east_table = []
    if len(registers) != DOSE_REGISTER_COUNT:
        report.fail(f"east: {len(registers)} dose output registers ({DOSE_REGISTERS}*), not {DOSE_REGISTER_COUNT}")
    else:
        register_points = np.array([center(components[name], masters, units) for name in registers])
        for kind in args.east_kinds:
            names = [name for name, (module, planned_kind) in found.items() if planned_kind == kind]
            if names:
                reachable = manhattan(register_points, np.array([centers[name] for name in names])) <= args.reach
            else:
                reachable = np.zeros((len(registers), 0), dtype=bool)
            near = int(reachable.any(axis=0).sum())
            matched = match_registers(reachable)
            east_table.append((kind, near, matched))
            report.note(f"east {kind}: {near} spares within {args.reach:g} um of a dose output register, "
                        f"{matched} of {len(registers)} registers matched to their own")
            if near < args.east_minimum:
                report.fail(f"east {kind}: {near} spares within {args.reach:g} um of the dose output registers, "
                            f"under {args.east_minimum}")
            if matched < len(registers):
                report.fail(f"east {kind}: only {matched} of {len(registers)} dose output registers can have "
                            f"their own spare within {args.reach:g} um")

    # Write the table
    args.output.mkdir(parents=True, exist_ok=True)
    table = args.output / "spares.txt"
    with open(table, "w") as out:
        out.write(f"Spare cells of {args.def_file} against {args.plan}\n\n")
        out.write(f"{'region':<12}" + "".join(f"{kind:>7}" for kind in kinds + ["TIE"]) + "\n")
        for region in regions + ["all"]:
            picked = regions if region == "all" else [region]
            out.write(f"{region:<12}" + "".join(f"{sum(counts[(r, kind)] for r in picked):>7}" for kind in kinds + ["TIE"]) + "\n")
        if usage:
            out.write(f"\nUsed and free spares, as listed in {args.used}\n\n")
            out.write(f"{'region':<18}" + "".join(f"{kind:>7}" for kind in kinds) + "\n")
            for region, used_row, free_row in usage:
                out.write(f"{region + ' used':<18}" + "".join(f"{count:>7}" for count in used_row) + "\n")
                out.write(f"{region + ' free':<18}" + "".join(f"{count:>7}" for count in free_row) + "\n")
        out.write(f"\nspares {spare_count} of {logic_cells} placed cells ({100.0 * spare_count / logic_cells:.2f}%), "
                  f"area {area['spare'] + area['tie']:.1f} um2 with tie cells, "
                  f"{100 * (area['spare'] + area['tie']) / core_area:.2f}% of the core box of the rows ({core_area:.1f} um2)\n\n")
        out.write(f"{'kind':<8}{'spares':>8}{'reach um':>10}  farthest sample\n")
        for kind, count, distance, where, nearest in reach_table:
            if distance is None:
                out.write(f"{kind:<8}{count:>8}{'-':>10}\n")
            else:
                out.write(f"{kind:<8}{count:>8}{distance:>10.1f}  ({where[0]:.1f}, {where[1]:.2f}) to {nearest}\n")
        out.write(f"\n{'east kind':<10}{'in reach':>10}{'matched':>10}\n")
        for kind, near, matched in east_table:
            out.write(f"{kind:<10}{near:>10}{matched:>10}\n")
        out.write(f"\n{'module':<8}{'region':<12}{'point um':>16}{'mean um':>9}{'max um':>8}\n")
        for module in modules:
            mean, largest, _ = spread.get(module.name, (float("nan"), float("nan"), ""))
            out.write(f"{module.name:<8}{module.region:<12}{module.x:>8.2f}{module.y:>8.2f}{mean:>9.1f}{largest:>8.1f}\n")
    report.note(f"table written to {table}")

    if report.failures:
        print(f"spare report: FAIL: {len(report.failures)} checks failed", flush=True)
        return 1
    report.note("pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
