#!/usr/bin/env python3

import argparse
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

GATE_MASTER = re.compile(r"sg13g2_slgcp_\d+$")
BUFFER_MASTER = re.compile(r"sg13g2_buf_\d+$")
REGISTER_MASTER = re.compile(r"sg13g2_(sdf|df)\w*$")
MACRO_MASTER = re.compile(r"RM_IHPSG13_")
PHYSICAL_MASTER = re.compile(r"sg13g2_(fill|decap)")
ROTATED = {"E", "W", "FE", "FW"}

COLOURS = (0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22,
           0x393b79, 0xad494a, 0x637939)


class MapError(Exception):
    pass


# LEF
def macro_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        macro = None
        with open(lef) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) > 1:
                    macro = fields[1]
                elif fields[0] == "SIZE" and macro is not None and len(fields) >= 4:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                    macro = None
    return sizes


# DEF
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    """Die box, placed components and the pin connections of every net, in DEF units."""
    units = 1000
    design = "design"
    die = None
    components = {}
    nets = {}
    pins = defaultdict(dict)
    section = None
    statement = []
    net = None
    collecting = False

    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section == "NETS":
                if text.startswith("- "):
                    fields = text.split(None, 2)
                    net = fields[1]
                    nets[net] = []
                    text = fields[2] if len(fields) > 2 else ""
                    collecting = True
                elif text.startswith("END NETS"):
                    section = None
                    continue
                if not collecting:
                    continue
                cut = len(text)
                for mark in ("+", ";"):
                    position = text.find(mark)
                    if position >= 0:
                        cut = min(cut, position)
                        collecting = False
                for instance, pin in CONNECTION.findall(text[:cut]):
                    nets[net].append((instance, pin))
                    pins[instance][pin] = net
            elif section == "COMPONENTS":
                if text.startswith("END COMPONENTS"):
                    section = None
                    continue
                statement.append(text)
                if text.endswith(";"):
                    match = COMPONENT.match(" ".join(statement))
                    statement = []
                    if match:
                        name, master, x, y, orientation = match.groups()
                        components[name] = (master, int(x), int(y), orientation)
            elif text.startswith("COMPONENTS "):
                section = "COMPONENTS"
            elif text.startswith("NETS "):
                section = "NETS"
            elif text.startswith("DESIGN "):
                design = text.split()[1]
            elif text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                die = (min(xs), min(ys), max(xs), max(ys))

    if die is None:
        raise MapError(f"{path}: no DIEAREA")
    if not components:
        raise MapError(f"{path}: no placed components")
    return design, units, die, components, nets, pins


# CLOCK GATE FANOUT
def gated_registers(gate, components, nets, pins):
    """Registers whose CLK is reached from the gate's GCLK through buffers alone."""
    registers = []
    others = []
    start = pins.get(gate, {}).get("GCLK")
    pending = [start] if start else []
    seen = set(pending)
    while pending:
        for instance, pin in nets[pending.pop()]:
            if instance == gate or instance == "PIN":
                continue
            master = components.get(instance, ("",))[0]
            if BUFFER_MASTER.match(master) and pin == "A":
                output = pins[instance].get("X")
                if output and output not in seen:
                    seen.add(output)
                    pending.append(output)
            elif REGISTER_MASTER.match(master) and pin == "CLK":
                registers.append(instance)
            elif not BUFFER_MASTER.match(master):
                others.append(f"{instance}/{pin}")
    return sorted(registers), others


def short_names(gates):
    """Part of the instance name before _gate, with the unit's last word where two gates share it."""
    parts = {}
    for gate in gates:
        hierarchy = gate.split(".")
        index = max((i for i, part in enumerate(hierarchy) if part.endswith("_gate")), default=None)
        if index is None:
            parts[gate] = ("", hierarchy[-1])
            continue
        name = hierarchy[index].removeprefix("u_").removesuffix("_gate").replace("_", " ")
        unit = hierarchy[index - 1].removeprefix("u_").split("_")[-1] if index > 0 else ""
        parts[gate] = (unit, name)
    counts = defaultdict(int)
    for _, name in parts.values():
        counts[name] += 1
    return {gate: f"{unit} {name}".strip() if counts[name] > 1 else name for gate, (unit, name) in parts.items()}


# PICTURE
def registers(count):
    return f"{count} register" if count == 1 else f"{count} registers"


class Picture:
    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("gate_map")
        self.styles = []
        self.text = db.TextGenerator.default_generator()

    def layer(self, fill, frame, dither=0, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((len(self.styles) + 1, fill, frame, dither, width))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def label(self, layer, string, x, y, height):
        """Places text with its lower left corner at (x, y), in um; returns its box."""
        magnification = height / 0.8
        region = self.text.text(string, self.layout.dbu, magnification)
        region.move(int(round(x / self.layout.dbu)), int(round(y / self.layout.dbu)))
        self.top.shapes(layer).insert(region)
        return region.bbox().to_dtype(self.layout.dbu)

    def save(self, path, area, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, fill, frame, dither, line_width in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = dither
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = int(round(width * area.height() / area.width()))
        view.save_image_with_options(str(path), width, height, 0, 1, 0, area, False)


def draw(args, design, units, die, components, sizes, gates):
    scale = 1.0 / units
    picture = Picture(0.001)

    def outline(name):
        master, x, y, orientation = components[name]
        if master not in sizes:
            raise MapError(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        if orientation in ROTATED:
            width, height = height, width
        return db.DBox(x * scale, y * scale, x * scale + width, y * scale + height)

    # Layers, bottom first
    cell_layer = picture.layer(0xe0e0e0, 0xe0e0e0)
    macro_layer = picture.layer(0xeef2f7, 0x30404f, width=2)
    die_layer = picture.layer(0xffffff, 0x000000, dither=1, width=2)
    colours = [COLOURS[i % len(COLOURS)] for i in range(len(gates))]
    register_layers = [picture.layer(colour, colour) for colour in colours]
    marker_layers = [picture.layer(colour, 0x000000, width=2) for colour in colours]
    backing_layers = [picture.layer(0xffffff, colour, width=2) for colour in colours]
    text_layer = picture.layer(0x000000, 0x000000)

    die_box = db.DBox(die[0] * scale, die[1] * scale, die[2] * scale, die[3] * scale)
    picture.box(die_layer, die_box)
    text_height = die_box.width() / 110

    # Standard cells and macros
    macros = []
    for name, (master, *_) in components.items():
        if PHYSICAL_MASTER.match(master):
            continue
        if MACRO_MASTER.match(master):
            macros.append(name)
            picture.box(macro_layer, outline(name))
        else:
            picture.box(cell_layer, outline(name))
    for name in macros:
        box = outline(name)
        title = name.removesuffix(".u_macro").split(".")[-1].removeprefix("u_").replace("_", " ")
        kind = re.sub(r"RM_IHPSG13_(\w+?)_(\d+x\d+).*", r"\1 \2", components[name][0])
        picture.label(text_layer, title, box.left + text_height, box.top - 2.2 * text_height, text_height)
        picture.label(text_layer, kind, box.left + text_height, box.top - 4.0 * text_height, 0.8 * text_height)

    # Registers, then the gates on top
    for index, gate in enumerate(gates):
        for register in gate["registers"]:
            picture.box(register_layers[index], outline(register).enlarged(0.6, 0.6))
    marker = args.marker / 2
    taken = [outline(name) for name in macros]
    centres = []
    for index, gate in enumerate(gates):
        centre = outline(gate["name"]).center()
        centres.append(centre)
        picture.box(marker_layers[index], db.DBox(centre.x - marker, centre.y - marker,
                                                  centre.x + marker, centre.y + marker))
    taken += [db.DBox(c.x - marker, c.y - marker, c.x + marker, c.y + marker) for c in centres]

    # Gate labels
    # A label goes beside its marker where it hides the fewest registers. A place on a diagonal
    # or further out must hide many fewer to win, so that each label stays by its own gate.
    register_boxes = [outline(register) for gate in gates for register in gate["registers"]]
    for index, (gate, centre) in enumerate(zip(gates, centres)):
        string = gate["label"]
        width = 0.75 * text_height * len(string)
        pad = 0.35 * text_height
        gap = marker + 0.5 * text_height
        best = None
        for ring, distance in enumerate((1.0, 2.2, 3.4)):
            reach = gap * distance
            right = centre.x + reach
            left = centre.x - reach - width
            middle = centre.x - width / 2
            above = centre.y + reach
            level = centre.y - text_height / 2
            below = centre.y - reach - text_height
            places = ((right, level), (left, level), (middle, above), (middle, below),
                      (right, above), (left, above), (right, below), (left, below))
            for side, (x, y) in enumerate(places):
                box = db.DBox(x - pad, y - pad, x + width + pad, y + text_height + pad)
                if not die_box.contains(box.p1) or not die_box.contains(box.p2):
                    continue
                if any(box.overlaps(other) for other in taken):
                    continue
                covered = sum(1 for other in register_boxes if box.overlaps(other))
                score = covered + 30 * ring + (10 if side >= 4 else 0)
                if best is None or score < best[0]:
                    best = (score, x, y)
        _, x, y = best if best else (0, centre.x + gap, centre.y - text_height / 2)
        text_box = picture.label(text_layer, string, x, y, text_height)
        backing = text_box.enlarged(pad, pad)
        picture.box(backing_layers[index], backing)
        taken.append(backing)

    # Legend below the die
    row = 2.4 * text_height
    columns = 3
    column_width = die_box.width() / columns
    top = die_box.bottom - 1.5 * row
    picture.label(text_layer, f"{design}: {len(gates)} clock gates, "
                  f"{registers(sum(len(g['registers']) for g in gates))} gated", die_box.left, top, 1.2 * text_height)
    top -= 1.8 * row
    for index, gate in enumerate(gates):
        x = die_box.left + (index % columns) * column_width
        y = top - (index // columns) * row
        picture.box(marker_layers[index], db.DBox(x, y - 0.1 * text_height, x + 1.2 * text_height,
                                                  y + 1.1 * text_height))
        picture.label(text_layer, f"{gate['label']}  {registers(len(gate['registers']))}", x + 2 * text_height, y,
                      text_height)
        picture.label(text_layer, gate["name"].removesuffix(".u_cell"), x + 2 * text_height, y - 1.0 * text_height,
                      0.7 * text_height)
    y = top - ((len(gates) + columns - 1) // columns) * row - 0.4 * row
    picture.box(macro_layer, db.DBox(die_box.left, y, die_box.left + 1.2 * text_height, y + 1.2 * text_height))
    picture.label(text_layer, "SRAM macro", die_box.left + 2 * text_height, y, text_height)
    x = die_box.left + column_width
    picture.box(cell_layer, db.DBox(x, y, x + 1.2 * text_height, y + 1.2 * text_height))
    picture.label(text_layer, "other standard cell", x + 2 * text_height, y, text_height)
    x = die_box.left + 2 * column_width
    picture.label(text_layer, f"{args.marker:g} um square: clock gate cell", x, y, text_height)

    margin = 1.5 * text_height
    area = db.DBox(die_box.left - margin, y - margin, die_box.right + margin, die_box.top + margin)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    picture.save(args.output, area, args.width)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--lef", nargs="+", required=True, type=Path)
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--width", type=int, default=1600, help="pixels")
    parser.add_argument("--marker", type=float, default=20.0, help="um, side of a gate's square")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        sizes = macro_sizes(args.lef)
        design, units, die, components, nets, pins = read_def(args.def_file)
        parsed = time.monotonic() - start

        # Spare clock gates (spare_g*) are tied off and drawn by the spare map.
        names = sorted(name for name, (master, *_) in components.items()
                       if GATE_MASTER.match(master) and not name.startswith("spare_"))
        if not names:
            raise MapError(f"{args.def_file}: no clock gate (sg13g2_slgcp) among {len(components)} components")
        labels = short_names(names)
        gates = []
        empty = []
        for name in names:
            clocked, others = gated_registers(name, components, nets, pins)
            gates.append({"name": name, "label": labels[name], "registers": clocked, "others": others})
            if not clocked:
                empty.append(name)
        if empty:
            raise MapError("clock gate drives no register: " + ", ".join(empty))

        for gate in gates:
            line = f"{gate['label']:<12} {registers(len(gate['registers'])):>15}  {gate['name']}"
            if gate["others"]:
                line += f"  (also {len(gate['others'])} other loads, first {gate['others'][0]})"
            print(line)
        draw(args, design, units, die, components, sizes, gates)
    except (MapError, OSError) as error:
        print(f"gate_map: {error}", file=sys.stderr)
        return 1

    print(f"read {args.def_file} in {parsed:.1f} s, wrote {args.output} in {time.monotonic() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
