#!/usr/bin/env python3

import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

DBU = 1000                                 # DEF database units per um, checked against the DEF
SUPPLY_USES = ("POWER", "GROUND")
CHIP_LAYERS = ("TopMetal2",)               # the chip's own layers, never closed by the block


class ReadError(Exception):
    pass


class Report:
    def __init__(self):
        self.lines = []
        self.results = []

    def section(self, title, lines):
        self.lines.extend([title, *[f"  {line}" for line in lines], ""])

    def result(self, item, passed, figure, faults=()):
        self.results.append((item, passed, figure, list(faults)))

    def text(self):
        lines = list(self.lines)
        for item, passed, figure, faults in self.results:
            if faults:
                lines.append(f"{item} faults:")
                lines.extend(f"  {fault}" for fault in faults[:40])
                if len(faults) > 40:
                    lines.append(f"  and {len(faults) - 40} more")
        lines.append("")
        for item, passed, figure, _ in self.results:
            lines.append(f"{'PASS' if passed else 'FAIL'} {item:<14} {figure}")
        return "\n".join(lines) + "\n"


def microns(text):
    """A LEF or table length in um as whole database units, exactly."""
    value = Decimal(text) * DBU
    if value != value.to_integral_value():
        raise ReadError(f"{text} um is off the {1 / DBU} um grid")
    return int(value)


def um(value):
    return f"{value / DBU:.3f}"


# LEF

def lef_statements(path):
    """Statements of a LEF file with their line numbers, split at semicolons and line ends."""
    statements = []
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        for part in line.split(";"):
            words = part.split()
            if words:
                statements.append((number, words))
    return statements


def read_abstract(path, top):
    """Outline, pins and obstructions of one macro of a LEF file. Any statement that is not
    read is listed, so that a pin or an obstruction that is left out can never pass."""
    macro = None
    unread = []
    pin = None
    port_layer = None
    in_obs = False
    obs_layer = None
    for number, words in lef_statements(path):
        keyword = words[0]
        if macro is None:
            if keyword == "MACRO" and len(words) == 2 and words[1] == top:
                macro = {"size": None, "origin": (0, 0), "foreign": None, "pins": {}, "obs": {}, "class": None}
            continue
        if keyword == "END" and len(words) == 2 and words[1] == top and pin is None and not in_obs:
            return macro, unread
        if pin is not None:
            if keyword == "END" and len(words) == 1:
                port_layer = None
            elif keyword == "END" and words[1:] == [pin["name"]]:
                pin = None
            elif keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "PORT":
                port_layer = None
            elif keyword == "LAYER" and len(words) >= 2:
                port_layer = words[1]
            elif keyword == "RECT" and port_layer and len(words) == 5:
                x1, y1, x2, y2 = map(microns, words[1:])
                pin["shapes"].add((port_layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and len(words) >= 2:
                pin["antenna"].setdefault(keyword, []).append(float(words[1]))
            elif keyword.startswith("ANTENNA") or keyword in ("SHAPE", "CLASS"):
                pass
            else:
                unread.append(f"line {number}: {' '.join(words)} (in pin {pin['name']})")
            continue
        if in_obs:
            if keyword == "END" and len(words) == 1:
                in_obs = False
            elif keyword == "LAYER" and len(words) >= 2:
                obs_layer = words[1]
                macro["obs"].setdefault(obs_layer, [])
            elif keyword == "RECT" and obs_layer and len(words) == 5:
                x1, y1, x2, y2 = map(microns, words[1:])
                macro["obs"][obs_layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            else:
                unread.append(f"line {number}: {' '.join(words)} (in OBS)")
            continue
        if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["size"] = (microns(words[1]), microns(words[3]))
        elif keyword == "ORIGIN" and len(words) == 3:
            macro["origin"] = (microns(words[1]), microns(words[2]))
        elif keyword == "FOREIGN" and len(words) >= 2:
            macro["foreign"] = words[1:]
        elif keyword == "CLASS":
            macro["class"] = " ".join(words[1:])
        elif keyword == "PIN" and len(words) == 2:
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": set(), "antenna": {}}
            macro["pins"][words[1]] = pin
        elif keyword == "OBS":
            in_obs = True
            obs_layer = None
        elif keyword in ("SYMMETRY", "SITE"):
            pass
        else:
            unread.append(f"line {number}: {' '.join(words)}")
    if macro is None:
        raise ReadError(f"{path} has no MACRO {top}")
    raise ReadError(f"{path}: MACRO {top} has no END")


def cell_antennas(paths):
    """Gate and diffusion area of every pin of the kit's cells and macros, by master and pin."""
    areas = {}
    for path in paths:
        master = pin = None
        for _, words in lef_statements(path):
            if words[0] == "MACRO" and len(words) == 2:
                master, pin = words[1], None
            elif words[0] == "PIN" and len(words) == 2 and master:
                pin = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and master and pin:
                entry = areas.setdefault((master, pin), {})
                entry[words[0]] = entry.get(words[0], 0.0) + float(words[1])
    return areas


# DEF

def def_statements(text, section):
    """The '- NAME ... ;' statements of a DEF section, as single strings."""
    match = re.search(rf"^{section} \d+ ;\s*$(.*?)^END {section}\s*$", text, re.S | re.M)
    if not match:
        raise ReadError(f"the DEF has no {section} section")
    body = match.group(1)
    statements = [part.strip() for part in re.split(r";\s*(?=^\s*-|\Z)", body, flags=re.M) if part.strip()]
    for statement in statements:
        if not statement.startswith("-"):
            raise ReadError(f"unparsed {section} statement: {statement[:80]}")
    return statements


def orient_point(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}[orient]


def read_def_pins(statement):
    """Name, net, direction, use and absolute shapes of one DEF pin statement."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    pin = {"name": tokens[1], "net": None, "direction": None, "use": "SIGNAL", "shapes": set()}
    ports = []
    shapes = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token != "+":
            raise ReadError(f"pin {pin['name']}: unparsed word {token}")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "NET":
            pin["net"] = tokens[index]
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "DIRECTION":
            pin["direction"] = tokens[index]
            index += 1
        elif keyword == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif keyword == "PORT":
            if shapes:
                raise ReadError(f"pin {pin['name']}: a port without a placement")
        elif keyword == "LAYER":
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            if [tokens[index + offset] for offset in (0, 3, 4, 7)] != ["(", ")", "(", ")"]:
                raise ReadError(f"pin {pin['name']}: unparsed layer shape")
            x1, y1 = int(tokens[index + 1]), int(tokens[index + 2])
            x2, y2 = int(tokens[index + 5]), int(tokens[index + 6])
            shapes.append((layer, x1, y1, x2, y2))
            index += 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(tokens[index + 1]), int(tokens[index + 2]), tokens[index + 4]
            index += 5
            ports.append(((x, y, orient), shapes))
            shapes = []
        else:
            raise ReadError(f"pin {pin['name']}: '+ {keyword}' is not read by this check")
    if shapes:
        raise ReadError(f"pin {pin['name']}: shapes without a placement")
    for (x, y, orient), port_shapes in ports:
        for layer, x1, y1, x2, y2 in port_shapes:
            ax, ay = orient_point(orient, x1, y1)
            bx, by = orient_point(orient, x2, y2)
            pin["shapes"].add((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return pin


ROUTE_LAYER = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD|RECT|POLYGON)|\bNEW|\+\s*SHIELD\s+\S+)\s+(\w+)")
ROUTE_POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def route_points(statement):
    """Layer and points of every wire of a net, with '*' carried over from the point before."""
    points = []
    for piece in re.split(r"(?=\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD|SHIELD|RECT|POLYGON)\b|\bNEW\b)", statement):
        match = ROUTE_LAYER.match(piece.strip())
        if not match:
            continue
        layer = match.group(1)
        last = None
        for x, y in ROUTE_POINT.findall(piece[match.end():]):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append((layer, x, y))
    return points


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units or int(units.group(1)) != DBU:
        raise ReadError(f"{path}: DEF units are not {DBU} per um")
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        raise ReadError(f"{path}: no rectangular DIEAREA")
    design = {"die": tuple(map(int, die.groups())), "pins": {}, "masters": {}, "connections": {},
              "wire_points": []}
    for statement in def_statements(text, "PINS"):
        pin = read_def_pins(statement)
        design["pins"][pin["name"]] = pin
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        design["masters"][words[1]] = words[2]
    port_nets = {pin["net"] for pin in design["pins"].values()}
    for section in ("NETS", "SPECIALNETS"):
        for statement in def_statements(text, section):
            name = statement.split()[1]
            head = statement.split("+", 1)[0]
            if section == "NETS" and name in port_nets:
                design["connections"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            design["wire_points"].extend(route_points(statement))
    return design


# CHECKS

def side(shapes, width, height):
    sides = set()
    for _, x1, y1, x2, y2 in shapes:
        if x1 <= 0:
            sides.add("west")
        if x2 >= width:
            sides.add("east")
        if y1 <= 0:
            sides.add("south")
        if y2 >= height:
            sides.add("north")
    return "/".join(sorted(sides)) if sides else "inside"


def check_outline(report, macro, design):
    lx, ly, ux, uy = design["die"]
    die = (ux - lx, uy - ly)
    faults = []
    if macro["size"] is None:
        faults.append("the LEF has no SIZE")
    elif macro["size"] != die:
        faults.append(f"SIZE {um(macro['size'][0])} x {um(macro['size'][1])} um against DIEAREA "
                      f"{um(die[0])} x {um(die[1])} um")
    if macro["origin"] != (0, 0):
        faults.append(f"ORIGIN {um(macro['origin'][0])} {um(macro['origin'][1])} is not 0 0")
    figure = (f"SIZE {um(macro['size'][0])} x {um(macro['size'][1])} um, DIEAREA {um(die[0])} x {um(die[1])} um"
              if macro["size"] else "no SIZE")
    report.result("outline", not faults, figure, faults)


def check_pins(report, macro, design):
    lx, ly, ux, uy = design["die"]
    width, height = ux - lx, uy - ly
    lef_pins = macro["pins"]
    def_pins = design["pins"]
    faults = []
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"{name} is in the DEF, not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"{name} is in the LEF, not in the DEF")
    side_faults = []
    counts = {}
    for name in sorted(set(def_pins) & set(lef_pins)):
        lef, placed = lef_pins[name], def_pins[name]
        shifted = {(layer, x1 - lx, y1 - ly, x2 - lx, y2 - ly) for layer, x1, y1, x2, y2 in placed["shapes"]}
        if lef["direction"] != placed["direction"]:
            faults.append(f"{name}: direction {lef['direction']} in the LEF, {placed['direction']} in the DEF")
        if lef["use"] != placed["use"]:
            faults.append(f"{name}: use {lef['use']} in the LEF, {placed['use']} in the DEF")
        if not lef["shapes"]:
            faults.append(f"{name}: no shape in the LEF")
        elif lef["shapes"] != shifted:
            lef_only = sorted(lef["shapes"] - shifted)
            def_only = sorted(shifted - lef["shapes"])
            shown = lambda shapes: "; ".join(f"{s[0]} ({um(s[1])} {um(s[2])}) ({um(s[3])} {um(s[4])})"
                                             for s in shapes[:2])
            faults.append(f"{name}: LEF shapes differ, LEF only {shown(lef_only) or 'none'}, "
                          f"DEF only {shown(def_only) or 'none'}")
        lef_side, def_side = side(lef["shapes"], width, height), side(shifted, width, height)
        if lef_side != def_side:
            side_faults.append(f"{name}: {lef_side} in the LEF, {def_side} in the DEF")
        key = (lef_side, "/".join(sorted({shape[0] for shape in lef["shapes"]})), lef["use"])
        counts[key] = counts.get(key, 0) + 1
    supplies = [name for name, pin in lef_pins.items() if pin["use"] in SUPPLY_USES]
    if not supplies:
        faults.append("the LEF has no supply pin")
    report.section("Pins by side and layer (LEF)",
                   [f"{count:4d} {use.lower()} pins, {where}, {layers}"
                    for (where, layers, use), count in sorted(counts.items())])
    signal_count = sum(1 for pin in lef_pins.values() if pin["use"] not in SUPPLY_USES)
    report.result("pins", not faults, f"{len(lef_pins)} in the LEF ({signal_count} signal, "
                  f"{len(supplies)} supply), {len(def_pins)} in the DEF", faults)
    report.result("pin sides", not side_faults, "every pin on the same edge in both" if not side_faults
                  else f"{len(side_faults)} pins on another edge", side_faults)


def list_tables(text):
    """Rows of every list-table of a reStructuredText document, each row a list of cells."""
    tables = []
    rows = None
    for line in text.splitlines():
        stripped = line.strip()
        indent = len(line) - len(line.lstrip())
        if stripped.startswith(".. list-table::"):
            rows = []
            tables.append(rows)
        elif rows is None or not stripped or stripped.startswith(":"):
            continue
        elif indent == 0:
            rows = None
        elif stripped.startswith("* - "):
            rows.append([stripped[4:]])
        elif stripped.startswith("- ") and rows:
            rows[-1].append(stripped[2:])
        elif rows:
            rows[-1][-1] += " " + stripped
    return tables


def table_rows(text, header):
    """The first list-table whose header row starts with the given cells."""
    for rows in list_tables(text):
        if rows and [cell.lower() for cell in rows[0][:len(header)]] == header:
            return rows
    return None


def expand_ports(text):
    text = re.sub(r"^[A-Za-z ]+:\s", "", text.strip())
    names = []
    for item in (part.strip() for part in text.split(",")):
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", item)
        if match:
            base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            names.extend(f"{base}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        elif re.fullmatch(r"\w+(\[\d+\])?", item):
            names.append(item)
        else:
            raise ReadError(f"unparsed port '{item}'")
    return names


def check_pin_table(report, macro, document):
    """Edge, layer and span of each port against the pin table of the integration notes."""
    if not document.exists():
        report.result("pin table", False, f"{document} is missing")
        return
    rows = table_rows(document.read_text(), ["edge", "layer", "ports"])
    if rows is None:
        rows = table_rows(document.read_text(), ["edge", "ports"])
    if rows is None:
        report.result("pin table", True, f"{document} has no pin table, nothing compared")
        return
    columns = [cell.lower().split(",")[0] for cell in rows[0]]
    size = macro["size"]
    if size is None:
        report.result("pin table", False, "the LEF has no SIZE to find the edges by")
        return
    faults = []
    notes = []
    listed = {}
    lines = []
    for row in rows[1:]:
        if len(row) != len(columns):
            faults.append(f"table row '{' | '.join(row)}' has {len(row)} cells, the header {len(columns)}")
            continue
        cells = dict(zip(columns, row))
        edge = cells["edge"].split(",")[0].split()[0].lower()
        try:
            ports = expand_ports(cells["ports"])
        except ReadError as error:
            faults.append(f"table row '{cells['ports'][:40]}': {error}")
            continue
        span = None
        if "span" in cells:
            match = re.fullmatch(r"([xy]) = (-?[\d.]+) to (-?[\d.]+)", cells["span"].strip())
            if not match:
                faults.append(f"unparsed span '{cells['span']}'")
            else:
                decimals = max(len(value.split(".")[1]) if "." in value else 0 for value in match.groups()[1:])
                half_unit = Decimal(5) / Decimal(10) ** (decimals + 1)
                span = (match.group(1), microns(Decimal(match.group(2)) - half_unit),
                        microns(Decimal(match.group(3)) + half_unit))
        lines.append(f"{edge:<6} {cells.get('layer', '-'):<8} {len(ports):3d} ports"
                     + (f", {span[0]} {um(span[1])} to {um(span[2])} um" if span else ""))
        for name in ports:
            if name in listed:
                faults.append(f"{name} is listed twice")
            listed[name] = edge
            pin = macro["pins"].get(name)
            if pin is None:
                faults.append(f"{name} is in the table, not in the LEF")
                continue
            where = side(pin["shapes"], *size)
            if where != edge:
                (faults if "layer" in cells else notes).append(f"{name}: {where} in the LEF, {edge} in the table")
            layers = {shape[0] for shape in pin["shapes"]}
            if "layer" in cells and layers != {cells["layer"]}:
                faults.append(f"{name}: {'/'.join(sorted(layers))} in the LEF, {cells['layer']} in the table")
            if span:
                axis = 1 if span[0] == "x" else 2
                centres = [(shape[axis] + shape[axis + 2]) / 2 for shape in pin["shapes"]]
                outside = [centre for centre in centres if not span[1] <= centre <= span[2]]
                if outside:
                    faults.append(f"{name}: centre at {span[0]} = {um(outside[0])} um, outside the table's span")
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] not in SUPPLY_USES and name not in listed:
            faults.append(f"{name} is in the LEF, not in the table")
    report.section(f"Pin table of {document}", lines + [f"note: {note}" for note in notes])
    report.result("pin table", not faults, f"{len(listed)} ports in {len(rows) - 1} rows"
                  + (f", {len(notes)} side differences reported only" if notes else ""), faults)


def check_obstructions(report, macro, design, tech_layers):
    obs = macro["obs"]
    used = sorted({point[0] for point in design["wire_points"]}
                  | {shape[0] for pin in design["pins"].values() for shape in pin["shapes"]},
                  key=lambda layer: tech_layers.index(layer) if layer in tech_layers else len(tech_layers))
    lx, ly, _, _ = design["die"]
    width, height = macro["size"] or (0, 0)
    lines = []
    faults = []
    for layer in sorted(obs, key=lambda name: tech_layers.index(name) if name in tech_layers else len(tech_layers)):
        rects = obs[layer]
        area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in rects)
        whole = any(x1 <= 0 and y1 <= 0 and x2 >= width and y2 >= height for x1, y1, x2, y2 in rects)
        lines.append(f"{layer:<10} {len(rects):4d} rectangles, "
                     + ("the whole die" if whole else f"{100.0 * area / (width * height):.1f}% of the die (sum)")
                     + ("" if layer in used else ", a layer that the DEF does not route on"))
        if layer not in tech_layers:
            faults.append(f"OBS on {layer}, which the technology LEF does not define")
        if layer in CHIP_LAYERS:
            faults.append(f"OBS on {layer}, which belongs to the chip")
    points = {}
    for layer, x, y in design["wire_points"]:
        points.setdefault(layer, set()).add((x - lx, y - ly))
    for layer in used:
        if layer not in obs:
            faults.append(f"the DEF routes on {layer}, which has no OBS")
            continue
        uncovered = [point for point in points.get(layer, ())
                     if not any(x1 <= point[0] <= x2 and y1 <= point[1] <= y2 for x1, y1, x2, y2 in obs[layer])]
        if uncovered:
            faults.append(f"{len(uncovered)} wire points on {layer} lie outside its OBS, "
                          f"first at ({um(uncovered[0][0])}, {um(uncovered[0][1])})")
    report.section("Obstructions (LEF) against the layers routed in the DEF",
                   lines + [f"routed in the DEF: {', '.join(used)}"])
    report.result("obstructions", not faults, f"OBS on {len(obs)} layers, DEF routes on {len(used)}", faults)


def check_antennas(report, macro, design, areas):
    """Each signal pin must give the gate area and the diffusion area that its net reaches
    inside the block, from the kit's cell views and the DEF's connections."""
    faults = {}
    checked = 0
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in SUPPLY_USES:
            continue
        checked += 1
        pin_faults = faults.setdefault(name, [])
        placed = design["pins"].get(name)
        connections = design["connections"].get(placed["net"]) if placed else None
        needed = {"ANTENNAGATEAREA": 0.0, "ANTENNADIFFAREA": 0.0}
        if connections is None:
            # Without the net, the direction decides which figure the pin needs.
            needed["ANTENNAGATEAREA" if pin["direction"] == "INPUT" else "ANTENNADIFFAREA"] = None
        else:
            for instance, terminal in connections:
                if instance == "PIN":
                    continue
                master = design["masters"].get(instance)
                entry = areas.get((master, terminal))
                if entry is None:
                    pin_faults.append(f"{instance}/{terminal} ({master}) has no antenna figures in the cell views")
                    continue
                for kind, value in entry.items():
                    needed[kind] += value
        given = {kind: sum(values) for kind, values in pin["antenna"].items()}
        missing = [kind for kind, value in needed.items() if (value is None or value > 0) and kind not in given]
        reached = ", ".join(f"{kind} {value:.4f} um2" for kind, value in needed.items() if value)
        if not given:
            pin_faults.append(f"no ANTENNAGATEAREA or ANTENNADIFFAREA ({pin['direction'].lower()}"
                              + (f", the net reaches {reached})" if reached else ")"))
        elif missing:
            pin_faults.append(f"no {' or '.join(missing)}, the net reaches {reached or 'an unknown area'}")
        for kind, value in needed.items():
            if value and kind in given and given[kind] + 1e-4 < value:
                pin_faults.append(f"{kind} {given[kind]:.4f} um2, below the {value:.4f} um2 that its net reaches")
    failing = {name: messages for name, messages in faults.items() if messages}
    with_gate = sum(1 for pin in macro["pins"].values() if "ANTENNAGATEAREA" in pin["antenna"])
    with_diff = sum(1 for pin in macro["pins"].values() if "ANTENNADIFFAREA" in pin["antenna"])
    report.section("Antenna figures (LEF) against the gate and diffusion area that each port net reaches",
                   [f"{checked} signal pins, {with_gate} with ANTENNAGATEAREA, {with_diff} with ANTENNADIFFAREA"])
    report.result("antenna", not failing, f"{checked - len(failing)} of {checked} signal pins give the areas "
                  "that their nets reach", [f"{name}: {message}" for name, messages in failing.items()
                                            for message in messages])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", type=Path)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech-lef", required=True, type=Path)
    parser.add_argument("--cell-lefs", nargs="+", required=True, type=Path)
    parser.add_argument("--pin-table", required=True, type=Path, help="document with the pin table")
    parser.add_argument("--report", required=True, type=Path)
    args = parser.parse_args()

    report = Report()
    report.section("LEF abstract", [f"view: {args.lef}", f"layout: {args.def_file}"])
    try:
        macro, unread = read_abstract(args.lef, args.top)
        report.result("lef read", not unread, f"MACRO {args.top}, CLASS {macro['class']}, "
                      f"{len(macro['pins'])} pins, OBS on {len(macro['obs'])} layers", unread)
        design = read_def(args.def_file)
        tech_layers = [words[1] for _, words in lef_statements(args.tech_lef)
                       if words[0] == "LAYER" and len(words) == 2]
        areas = cell_antennas(args.cell_lefs)
    except Exception as error:
        report.result("lef read", False, f"could not be read: {error}")
        macro = None
    if macro is not None:
        for check in (lambda: check_outline(report, macro, design),
                      lambda: check_pins(report, macro, design),
                      lambda: check_pin_table(report, macro, args.pin_table),
                      lambda: check_obstructions(report, macro, design, tech_layers),
                      lambda: check_antennas(report, macro, design, areas)):
            try:
                check()
            except Exception as error:
                report.result("check", False, f"the check stopped: {error!r}")
    text = report.text()
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text(text)
    print(text, end="")
    return 1 if any(not passed for _, passed, _, _ in report.results) else 0


if __name__ == "__main__":
    sys.exit(main())
