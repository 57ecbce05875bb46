#!/usr/bin/env python3

import argparse
import math
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

HOLD_KIND = "hold"
HOLD_MASTER = "sg13g2_tielo"
HOLD_FANOUT = 8
PLAN_HEADER = ["kind", "master", "count"]
CHAIN_HEADER = ["chain", "clock", "position", "instance"]
TAKEN_HEADER = ["instance", "kind", "group", "drives"]
SPARE_NAME = re.compile(r"spare_g\d+_")
HOLD_NET = re.compile(r"spare_g(\d+)_low_(\d+)$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
LEF_MACRO = re.compile(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.M | re.S)
LEF_SITE = re.compile(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.M | re.S)
LEF_PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.M | re.S)
LEF_PIN_ITEM = re.compile(r"^\s*(DIRECTION|USE)\s+(\w+)", re.M)
LEF_SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", re.M)
SECTIONS = {"COMPONENTS", "NETS", "BLOCKAGES", "SPECIALNETS", "PINS", "VIAS", "NONDEFAULTRULES", "REGIONS",
            "GROUPS", "FILLS", "STYLES", "PROPERTYDEFINITIONS", "SCANCHAINS"}
ROTATED = {"E", "W", "FE", "FW"}
LINE_STEP = 1.0


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def cell_name(number, kind, index):
    return f"spare_g{number:02d}_{kind}_{index}"


# PLAN
def read_plan(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != PLAN_HEADER:
        raise CheckError(f"{path}: the first line is not the header {' '.join(PLAN_HEADER)}")
    plan = {}
    faults = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if (len(fields) != 3 or not re.fullmatch(r"[a-z][a-z0-9]*", fields[0]) or fields[0] in plan
                or fields[0] == HOLD_KIND or not fields[1] or not fields[2].isdigit() or int(fields[2]) < 1):
            faults.append(f"{path} line {number}: unparsed plan line '{line}'")
        else:
            plan[fields[0]] = (fields[1], int(fields[2]))
    if not plan and not faults:
        faults.append(f"{path}: no kind in the plan")
    return plan, faults


# LEF
def read_lefs(paths):
    """Class, size and signal pins of every macro, and the size of every site, in um."""
    macros = {}
    sites = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in LEF_MACRO.findall(text):
            size = LEF_SIZE.search(body)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            macros[name] = {"class": kind.group(1) if kind else "",
                            "size": (float(size.group(1)), float(size.group(2))) if size else None,
                            "pins": {pin: dict(LEF_PIN_ITEM.findall(block)) for pin, block in LEF_PIN.findall(body)}}
        for name, body in LEF_SITE.findall(text):
            size = LEF_SIZE.search(body)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
    return macros, sites


def signal_pins(macro, direction):
    return sorted(pin for pin, view in macro["pins"].items()
                  if view.get("USE", "SIGNAL") not in ("POWER", "GROUND") and view.get("DIRECTION") == direction)


# DEF
def read_def(path):
    """Rows, hard placement blockages, components and net connections, in one pass."""
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "nets": {}, "blockages": [],
              "soft_blockages": 0, "faults": [], "sections": set()}
    components, nets = design["components"], design["nets"]
    section = connections = None
    statement = []
    collecting = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text[0] == "#":
                continue
            if section == "NETS":
                if text[:2] == "- ":
                    fields = text.split(None, 2)
                    connections = nets.setdefault(fields[1], [])
                    text = fields[2] if len(fields) > 2 else ""
                    collecting = True
                elif text.startswith("END NETS"):
                    section = None
                    continue
                if collecting:
                    cut = min([len(text)] + [text.find(mark) for mark in "+;" if mark in text])
                    collecting = cut == len(text)
                    connections.extend(CONNECTION.findall(text[:cut]))
            elif section is not None:
                if text.startswith("END " + section):
                    section = None
                    continue
                if section not in ("COMPONENTS", "BLOCKAGES"):
                    continue
                statement.append(text)
                if not text.endswith(";"):
                    continue
                whole = " ".join(statement)
                statement = []
                fields = whole.split()
                if section == "COMPONENTS":
                    placed = PLACEMENT.search(whole)
                    status, x, y, orientation = placed.groups() if placed else ("UNPLACED", 0, 0, "N")
                    components[fields[1]] = (fields[2], status, int(x), int(y), orientation)
                elif fields[1] != "PLACEMENT":
                    continue
                elif "SOFT" in fields or "PARTIAL" in fields:
                    design["soft_blockages"] += 1
                elif "POLYGON" in fields:
                    design["faults"].append("a placement blockage is a polygon, which the check does not read")
                else:
                    points = [(int(x), int(y)) for x, y in POINT.findall(whole)]
                    for (x0, y0), (x1, y1) in zip(points[0::2], points[1::2]):
                        design["blockages"].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            else:
                fields = text.split()
                if fields[0] in SECTIONS:
                    section = fields[0]
                    design["sections"].add(section)
                elif fields[0] == "UNITS" and len(fields) >= 4:
                    design["units"] = int(fields[3])
                elif fields[0] == "DIEAREA":
                    points = [(int(x), int(y)) for x, y in POINT.findall(text)]
                    design["die"] = (*map(min, zip(*points)), *map(max, zip(*points)))
                elif fields[0] == "ROW":
                    design["rows"].append(fields)
                    design["sections"].add("ROWS")
    return design


def outline(component, macros, units):
    master, _, x, y, orientation = component
    width, height = macros[master]["size"][::-1] if orientation in ROTATED else macros[master]["size"]
    return (x / units, y / units, x / units + width, y / units + height)


def standard_cell_area(design, macros, sites):
    """Rows, and the macros and hard placement blockages to take out of them, in um."""
    scale = 1.0 / design["units"]
    rows = []
    for fields in design["rows"]:
        words = [word for word in fields if word != ";"]
        words += ["DO", "1", "BY", "1", "STEP", "0", "0"][len(words) - 6:]
        try:
            site, x, y, orientation = words[2], int(words[3]) * scale, int(words[4]) * scale, words[5]
            across, up, step_x, step_y = int(words[7]), int(words[9]), int(words[11]) * scale, int(words[12]) * scale
        except (IndexError, ValueError):
            raise CheckError(f"unparsed ROW: {' '.join(fields)}")
        if site not in sites:
            raise CheckError(f"site {site} of {fields[1]} is in no LEF")
        width, height = sites[site][::-1] if orientation in ROTATED else sites[site]
        rows.append((x, y, x + (across - 1) * step_x + width, y + (up - 1) * step_y + height))
    obstacles = [outline(component, macros, design["units"]) for component in design["components"].values()
                 if macros[component[0]]["class"] == "BLOCK" and component[1] != "UNPLACED"]
    obstacles += [tuple(value * scale for value in box) for box in design["blockages"]]
    return rows, obstacles


# GROUPS
def spare_names(components, plan):
    """Group, kind and index of every component named as a spare or hold cell."""
    kinds = "|".join(sorted([*plan, HOLD_KIND], key=len, reverse=True))
    pattern = re.compile(rf"spare_g(\d+)_({kinds})_(\d+)")
    cells = {}
    faults = []
    for name in components:
        if SPARE_NAME.match(plain(name)):
            match = pattern.fullmatch(plain(name))
            if match:
                cells[name] = (int(match.group(1)), match.group(2), int(match.group(3)))
            else:
                faults.append(f"{plain(name)} is named as a spare but not as spare_gNN_KIND_K of a plan kind")
    return cells, faults


def build_groups(cells, components, plan, macros, units):
    groups = defaultdict(lambda: {"members": defaultdict(list), "boxes": [], "faults": [], "taken": []})
    for name, (number, kind, index) in cells.items():
        group = groups[number]
        group["members"][kind].append(index)
        master, status, *_ = components[name]
        expected = HOLD_MASTER if kind == HOLD_KIND else plan[kind][0]
        if master != expected:
            group["faults"].append(f"{plain(name)} is {master}, the plan has {expected}")
        if status == "UNPLACED":
            group["faults"].append(f"{plain(name)} is not placed")
        else:
            group["boxes"].append(outline(components[name], macros, units))
    for number, group in groups.items():
        for kind, (_, count) in plan.items():
            indices = group["members"][kind]
            missing = [cell_name(number, kind, index) for index in range(count) if index not in indices]
            if missing:
                group["faults"].append(f"group {number} is not whole: {', '.join(missing)} missing")
            if len(indices) > len(set(indices)) or max(indices, default=0) >= count:
                group["faults"].append(f"group {number} has {kind} cells {sorted(indices)}, the plan {count}")
        if not group["members"][HOLD_KIND]:
            group["faults"].append(f"group {number} has no hold cell")
        if group["boxes"]:
            left, bottom = (min(box[axis] for box in group["boxes"]) for axis in (0, 1))
            right, top = (max(box[axis] for box in group["boxes"]) for axis in (2, 3))
            x, y = group["centre"] = ((left + right) / 2, (bottom + top) / 2)
            group["spread"] = max(abs((box[0] + box[2]) / 2 - x) + abs((box[1] + box[3]) / 2 - y)
                                  for box in group["boxes"])
    return dict(sorted(groups.items()))


def read_taken(path, cells, groups):
    """Spares that an ECO took, by DEF name, with the net that each now drives."""
    lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    if not lines or lines[0].split("\t") != TAKEN_HEADER:
        raise CheckError(f"{path}: the first line is not the header {' '.join(TAKEN_HEADER)}")
    spares = {plain(name): name for name, (_, kind, _) in cells.items() if kind != HOLD_KIND}
    taken = {}
    faults = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        name = spares.get(fields[0])
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3]:
            faults.append(f"{path} line {number}: unparsed taken line '{line}'")
        elif name is None:
            faults.append(f"taken {fields[0]} is not a spare in the DEF")
        elif name in taken:
            faults.append(f"taken {fields[0]} is listed twice")
        else:
            group, kind, _ = cells[name]
            taken[name] = fields[3]
            groups[group]["taken"].append((kind, fields[0], fields[3]))
            if (fields[1], int(fields[2])) != (kind, group):
                faults.append(f"taken {fields[0]} is listed as {fields[1]} of group {int(fields[2])}, "
                              f"its name says {kind} of group {group}")
    return taken, faults


# CONNECTIONS
# Without a taken list (taken None) every spare is held. With one, a taken spare's inputs may
# leave the hold nets and its output must drive the listed net.
def check_connections(cells, components, nets, macros, taken):
    faults = []
    pins = defaultdict(dict)
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance in cells:
                pins[instance][pin] = net

    # Hold nets: one hold driver, then only inputs of its own group's spares
    hold_nets = {}
    for name, (number, kind, index) in cells.items():
        if kind != HOLD_KIND:
            continue
        for pin in signal_pins(macros[HOLD_MASTER], "OUTPUT"):
            net = pins[name].get(pin)
            match = HOLD_NET.fullmatch(plain(net)) if net else None
            if not match or (int(match.group(1)), int(match.group(2))) != (number, index):
                faults.append(f"{plain(name)}/{pin} is on net {net and plain(net)}, not spare_g{number:02d}_low_{index}")
            if not net:
                continue
            hold_nets[net] = number
            loads = [(instance, load) for instance, load in nets[net] if (instance, load) != (name, pin)]
            if len(loads) > HOLD_FANOUT:
                faults.append(f"hold net {plain(net)} drives {len(loads)} inputs, more than {HOLD_FANOUT}")
            for instance, load in loads:
                owner = cells.get(instance)
                if (owner is None or owner[0] != number or owner[1] == HOLD_KIND
                        or load not in signal_pins(macros[components[instance][0]], "INPUT")):
                    faults.append(f"hold net {plain(net)} of group {number} reaches {plain(instance)}/{load}, "
                                  f"which is not a spare input of group {number}")

    # Spare inputs on their group's hold nets, spare outputs open
    for name, (number, kind, _) in cells.items():
        if kind == HOLD_KIND:
            continue
        held = taken is None or name not in taken
        untaken = f", and {plain(name)} is not in the taken list" if taken is not None and held else ""
        for pin, view in macros[components[name][0]]["pins"].items():
            net = pins[name].get(pin)
            if view.get("USE", "SIGNAL") in ("POWER", "GROUND"):
                continue
            elif view.get("DIRECTION") == "INPUT" and net is None:
                faults.append(f"spare input {plain(name)}/{pin} is on no net{untaken}")
            elif view.get("DIRECTION") == "INPUT" and held and hold_nets.get(net) != number:
                faults.append(f"spare input {plain(name)}/{pin} is on net {plain(net)}, "
                              f"which no hold cell of group {number} drives{untaken}")
            elif view.get("DIRECTION") == "OUTPUT" and not held:
                if plain(net or "") != plain(taken[name]):
                    faults.append(f"taken {plain(name)}/{pin} drives {'net ' + plain(net) if net else 'no net'}, "
                                  f"the taken list says {taken[name]}")
            elif view.get("DIRECTION") == "OUTPUT":
                others = [f"{plain(i)}/{p}" for i, p in nets.get(net, []) if (i, p) != (name, pin)]
                if others:
                    faults.append(f"spare output {plain(name)}/{pin} is on net {plain(net)} with "
                                  f"{len(others)} other pins, first {others[0]}{untaken}")
            elif view.get("DIRECTION") != "INPUT":
                faults.append(f"{plain(name)}/{pin} has direction {view.get('DIRECTION')}, neither INPUT nor OUTPUT")
    return faults


def check_chains(path, cells, taken):
    lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    if not lines or lines[0].split("\t") != CHAIN_HEADER:
        raise CheckError(f"{path}: the first line is not the header {' '.join(CHAIN_HEADER)}")
    spares = {plain(name) for name in cells if name not in (taken or {})}
    faults = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4:
            faults.append(f"{path} line {number}: unparsed chain line '{line}'")
        elif plain(fields[3]) in spares:
            faults.append(f"{plain(fields[3])} is in scan chain {fields[0]} at position {fields[2]}")
    return faults


# COVERAGE
# Along each sampled line the distance to the nearest group is exact, and the lines of a row
# lie at most LINE_STEP apart, so the worst point is found to within LINE_STEP / 2.
def free_intervals(left, right, cuts):
    intervals = []
    for cut_left, cut_right in sorted(cuts):
        if cut_left > left:
            intervals.append((left, min(cut_left, right)))
        left = max(left, cut_right)
    return [(a, b) for a, b in intervals + [(left, right)] if b > a]


def envelope(centres, y):
    """Groups whose distance cone is lowest somewhere along the line, ordered by x."""
    stack = []
    for x, group_y, number in centres:
        height = abs(y - group_y)
        while stack and height + x - stack[-1][0] <= stack[-1][1]:
            stack.pop()
        if not stack or stack[-1][1] + x - stack[-1][0] > height:
            stack.append((x, height, number))
    return stack


def worst_point(rows, obstacles, centres):
    centres = sorted(centres)
    worst = None
    for left, bottom, right, top in rows:
        lines = max(2, math.ceil((top - bottom) / LINE_STEP) + 1)
        inset = min(0.001, (top - bottom) / 4)
        for step in range(lines):
            y = min(max(bottom + (top - bottom) * step / (lines - 1), bottom + inset), top - inset)
            cuts = [(box[0], box[2]) for box in obstacles if box[1] < y < box[3] and box[0] < right and box[2] > left]
            lowest = envelope(centres, y)
            peaks = [((x0 + x1 + h1 - h0) / 2, (h0 + h1 + x1 - x0) / 2, n0)
                     for (x0, h0, n0), (x1, h1, _) in zip(lowest, lowest[1:])]
            for start, end in free_intervals(left, right, cuts):
                candidates = [(distance, x, number) for x, distance, number in peaks if start < x < end]
                for x in (start, end):
                    candidates.append(min((h + abs(x - centre), x, number) for centre, h, number in lowest))
                distance, x, number = max(candidates)
                if worst is None or distance > worst[0]:
                    worst = (distance, x, y, number)
    return worst


# REPORT
def write_report(path, args, plan, groups, worst, notes, faults):
    lines = ["Spare cells", "===========", "", f"Read {args.def_file} against the plan {args.plan} and the scan chains "
             f"{args.chains}. A group's spread is the largest Manhattan distance from its centre to the centre "
             "of one of its cells." + (f" The kind columns count the free spares, the taken column the spares "
                                       f"in the ECO's list {args.taken}." if args.taken else ""), ""]
    if groups:
        kinds = [HOLD_KIND, *plan]
        columns = kinds + ["taken"] * bool(args.taken)
        lines += [".. csv-table::", "   :header: group, x (um), y (um), spread (um), " + ", ".join(columns)
                  + ", whole", ""]
        totals = defaultdict(int)
        for number, group in groups.items():
            x, y = group.get("centre", (math.nan, math.nan))
            taken = [kind for kind, _, _ in group["taken"]]
            counts = [len(group["members"][kind]) - taken.count(kind) for kind in kinds]
            counts += [len(taken)] * bool(args.taken)
            for column, count in zip(columns, counts):
                totals[column] += count
            lines.append(f"   {number}, {x:.1f}, {y:.1f}, {group.get('spread', math.nan):.1f}, "
                         + ", ".join(map(str, counts)) + f", {'no' if group['faults'] else 'yes'}")
        lines += ["   total, , , , " + ", ".join(str(totals[column]) for column in columns) + ", ", ""]
        lines += [f"- Taken from group {number}: " + ", ".join(f"{name} ({kind}, drives {net})"
                                                            for kind, name, net in sorted(group["taken"]))
                  for number, group in groups.items() if group["taken"]]
    lines += [f"- {note}" for note in notes]
    if worst:
        lines.append(f"- The worst point of the standard-cell area, ({worst[1]:.1f}, {worst[2]:.1f}) um, is "
                     f"{worst[0]:.1f} um from group {worst[3]}, against a limit of {args.max_distance:g} um.")
    lines += ["", "::", ""] + [f"   FAIL {fault}" for fault in faults] + (["   FAIL"] if faults else ["   PASS"])
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def check(args, notes):
    """Faults, and the plan, groups and worst point for the report."""
    plan, faults = read_plan(args.plan)
    if faults:
        return faults, plan, {}, None
    macros, sites = read_lefs(args.lef)
    faults += [f"plan master {master} is in no LEF" for master in {m for m, _ in plan.values()} | {HOLD_MASTER}
               if master not in macros]
    start = time.monotonic()
    design = read_def(args.def_file)
    components = design["components"]
    notes.append(f"The DEF was read in {time.monotonic() - start:.1f} s: {len(components)} components "
                 f"and {len(design['nets'])} nets.")
    faults += design["faults"]
    faults += [f"{args.def_file} has no {section}" for section in ("ROWS", "COMPONENTS", "NETS")
               if section not in design["sections"]]
    faults += [f"master {master} is in no LEF" for master in sorted({c[0] for c in components.values()})
               if macros.get(master, {}).get("size") is None]
    if faults:
        return faults, plan, {}, None

    cells, faults = spare_names(components, plan)
    if not cells:
        return faults + [f"no spare group in {args.def_file}"], plan, {}, None
    groups = build_groups(cells, components, plan, macros, design["units"])
    taken, taken_faults = read_taken(args.taken, cells, groups) if args.taken else (None, [])
    faults += taken_faults + check_chains(args.chains, cells, taken)
    for number, group in groups.items():
        faults += group["faults"]
        if group.get("spread", 0) > args.max_spread:
            faults.append(f"group {number} spreads {group['spread']:.1f} um from its centre, "
                          f"more than {args.max_spread:g} um")
    faults += check_connections(cells, components, design["nets"], macros, taken)

    # Count against the function
    totals = defaultdict(int)
    for _, kind, _ in cells.values():
        totals[kind] += 1
    spares = len(cells) - totals[HOLD_KIND]
    share = 100.0 * spares / args.function_cells
    notes.append(f"{spares} spare cells in {len(groups)} groups are {share:.2f} % of {args.function_cells} "
                 f"function cells (limits 1 % to 3 %), with {totals[HOLD_KIND]} hold cells beside them."
                 + (f" The ECO took {len(taken)} of them." if taken is not None else ""))
    if not 1.0 <= share <= 3.0:
        faults.append(f"{spares} spare cells are {share:.2f} % of {args.function_cells} function cells, "
                      f"outside 1 % to 3 %")

    # Coverage by whole groups
    rows, obstacles = standard_cell_area(design, macros, sites)
    notes.append(f"The standard-cell area is {len(rows)} rows less {len(obstacles)} macros and hard placement "
                 f"blockages. {design['soft_blockages']} soft or partial blockages were not subtracted.")
    centres = [(*group["centre"], number) for number, group in groups.items() if not group["faults"]]
    worst = worst_point(rows, obstacles, centres) if centres else None
    if not centres:
        faults.append("no whole spare group, so no point is covered")
    elif worst is None:
        faults.append("the rows leave no standard-cell area outside the macros and blockages")
    elif worst[0] > args.max_distance:
        faults.append(f"point ({worst[1]:.1f}, {worst[2]:.1f}) um is {worst[0]:.1f} um from the nearest whole "
                      f"group ({worst[3]}), more than {args.max_distance:g} um")
    return faults, plan, groups, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lef", action="extend", nargs="+", required=True, type=Path)
    parser.add_argument("--plan", required=True, type=Path, help="kind, master and count of each group")
    parser.add_argument("--chains", required=True, type=Path, help="scan chain list")
    parser.add_argument("--function-cells", required=True, type=int)
    parser.add_argument("--max-distance", required=True, type=float, help="um, Manhattan, to a whole group")
    parser.add_argument("--max-spread", required=True, type=float, help="um, Manhattan, cell to group centre")
    parser.add_argument("--taken", type=Path, help="spares that an ECO took: instance, kind, group, drives")
    parser.add_argument("--report", required=True, type=Path)
    args = parser.parse_args()

    start = time.monotonic()
    notes = []
    try:
        if args.function_cells < 1:
            raise CheckError(f"--function-cells {args.function_cells} is not a cell count")
        faults, plan, groups, worst = check(args, notes)
    except (CheckError, OSError, ValueError) as error:
        faults, plan, groups, worst = [str(error)], {}, {}, None
    write_report(args.report, args, plan, groups, worst, notes, faults)
    for note in notes:
        print(f"spare check: {note}")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"spare check: {'FAIL' if faults else 'PASS'} in {time.monotonic() - start:.1f} s, report in {args.report}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
