#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as db

from gate_map import COLOURS, MACRO_MASTER, PHYSICAL_MASTER, ROTATED, MapError, Picture, macro_sizes, read_def

EDGES = ("west", "north", "east", "south")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


# DEF PINS
def read_pins(path, units):
    """Signal pins with their placed point and layer; supply pins are left out."""
    pins = {}
    statement = []
    inside = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                inside = text.startswith("PINS ")
                continue
            if text.startswith("END PINS"):
                break
            statement.append(text)
            if not text.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            name = whole.split()[1]
            if re.search(r"\+\s+USE\s+(POWER|GROUND)", whole):
                continue
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", whole)
            if not place:
                raise MapError(f"{path}: pin {name} is not placed")
            layer = re.search(r"\+\s+LAYER\s+(\S+)", whole)
            pins[name] = (int(place.group(1)) / units, int(place.group(2)) / units,
                          layer.group(1) if layer else "")
    if not pins:
        raise MapError(f"{path}: no placed signal pin")
    return pins


def pin_edges(pins, die, tolerance):
    """Each edge's pins as (position along the edge, name, layer), in order."""
    left, bottom, right, top = die
    edges = defaultdict(list)
    for name, (x, y, layer) in pins.items():
        distances = {"west": x - left, "north": top - y, "east": right - x, "south": y - bottom}
        edge = min(distances, key=distances.get)
        if distances[edge] > tolerance:
            raise MapError(f"pin {name} at ({x:.2f}, {y:.2f}) lies {distances[edge]:.2f} um inside the die, "
                           f"on no edge")
        edges[edge].append((y if edge in ("west", "east") else x, name, layer))
    for edge in edges:
        edges[edge].sort()
    return edges


# PIN GROUPS
def clusters(pins, gap):
    """Runs of pins along an edge, split where the gap between neighbours passes gap um."""
    runs = [[pins[0]]] if pins else []
    for pin in pins[1:]:
        if pin[0] - runs[-1][-1][0] > gap:
            runs.append([])
        runs[-1].append(pin)
    return runs


def groups(pins, edge, gap, reach):
    """Runs of pins that share a label: neighbouring runs are joined while their labels
    would overlap. reach(run, edge) is a label's extent along the edge."""
    runs = clusters(pins, gap)
    joined = True
    while joined:
        joined = False
        for index in range(len(runs) - 1):
            if reach(runs[index], edge)[1] > reach(runs[index + 1], edge)[0]:
                runs[index:index + 2] = [runs[index] + runs[index + 1]]
                joined = True
                break
    return runs


def port_names(names):
    """Bus names with their bit range, in order of their first pin."""
    bits = defaultdict(list)
    order = []
    for name in names:
        match = BIT.match(name)
        base = match.group(1) if match else name
        if base not in bits:
            order.append(base)
        if match:
            bits[base].append(int(match.group(2)))
    ports = []
    for base in order:
        indices = sorted(set(bits[base]))
        if not indices:
            ports.append(base)
        elif indices == list(range(indices[0], indices[-1] + 1)):
            ports.append(f"{base}[{indices[-1]}:{indices[0]}]" if len(indices) > 1 else f"{base}[{indices[0]}]")
        else:
            ports.append(f"{base}[{len(indices)} of {indices[-1]}:{indices[0]}]")
    return ports


def prefix(port):
    return port.split("_")[0]


def label_lines(run, edge):
    """A side edge takes one port a line; the north and south edges one prefix a line."""
    ports = port_names([name for _, name, _ in run])
    if edge in ("west", "east"):
        return ports
    lines = defaultdict(list)
    for port in ports:
        lines[prefix(port)].append(port)
    return ["  ".join(group) for group in lines.values()]


def pin_count(run):
    layers = ", ".join(sorted({layer for _, _, layer in run}))
    return f"{len(run)} pins on {layers}" if len(run) > 1 else f"1 pin on {layers}"


def short_name(instance):
    unit = instance.removesuffix(".u_macro").split(".")[-1].removeprefix("u_")
    return re.sub(r"(\D)(\d+)$", r"\1 \2", unit).replace("_", " ")


# PICTURE
class Text:
    """Label sizes in um for the die, so that a picture 1,000 pixels wide reads."""
    def __init__(self, die):
        self.die = die
        self.height = (die[2] - die[0]) / 66
        self.char = 0.75 * self.height
        self.line = 1.4 * self.height

    def place(self, run, edge):
        """Lines of a run's label, and where the label starts along the edge."""
        lines = label_lines(run, edge) + [pin_count(run)]
        middle = (run[0][0] + run[-1][0]) / 2
        if edge in ("west", "east"):
            return lines, middle - len(lines) * self.line / 2
        width = max(len(line) for line in lines) * self.char
        return lines, max(self.die[0], min(middle - width / 2, self.die[2] - width))

    def reach(self, run, edge):
        lines, start = self.place(run, edge)
        if edge in ("west", "east"):
            return start - self.height / 2, start + len(lines) * self.line + self.height / 2
        return start, start + (max(len(line) for line in lines) + 3) * self.char


def macro_title(text, title, width):
    """The macro's name on as few lines as fit its box."""
    words = title.split()
    for count in range(1, len(words) + 1):
        size = -(-len(words) // count)
        lines = [" ".join(words[index:index + size]) for index in range(0, len(words), size)]
        if max(len(line) for line in lines) * text.char < 0.9 * width:
            return lines
    return words


def draw(args, design, units, die, components, sizes, edges, text):
    scale = 1.0 / units
    die_box = db.DBox(die[0] * scale, die[1] * scale, die[2] * scale, die[3] * scale)
    tick = 0.9 * text.height
    gap = 0.5 * text.height

    def outline(name):
        master, x, y, orientation = components[name]
        if master not in sizes:
            raise MapError(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        if orientation in ROTATED:
            width, height = height, width
        return db.DBox(x * scale, y * scale, x * scale + width, y * scale + height)

    picture = Picture(0.001)
    row_layer = picture.layer(0xe9e9e9, 0xe9e9e9)
    cell_layer = picture.layer(0xbdbdbd, 0xbdbdbd)
    macro_layer = picture.layer(0xdce6f2, 0x1f3a5f, width=2)
    die_layer = picture.layer(0xffffff, 0x000000, dither=1, width=2)
    prefixes = sorted({prefix(port) for runs in edges.values() for run in runs
                       for port in port_names([name for _, name, _ in run])})
    pin_layers = {name: picture.layer(COLOURS[index % len(COLOURS)], COLOURS[index % len(COLOURS)])
                  for index, name in enumerate(prefixes)}
    text_layer = picture.layer(0x000000, 0x000000)
    dbu = picture.layout.dbu

    # Rows and cells
    # The cells are merged into shapes before drawing: some 80,000 single boxes at this scale
    # only add noise to the picture and bytes to the file.
    rows = db.Region()
    logic = db.Region()
    macros = []
    for name, (master, *_) in components.items():
        box = outline(name)
        if MACRO_MASTER.match(master):
            macros.append((name, box))
            continue
        shape = db.Box(int(round(box.left / dbu)), int(round(box.bottom / dbu)),
                       int(round(box.right / dbu)), int(round(box.top / dbu)))
        rows.insert(shape)
        if not PHYSICAL_MASTER.match(master):
            logic.insert(shape)
    picture.top.shapes(row_layer).insert(rows.merged())
    picture.top.shapes(cell_layer).insert(logic.merged())
    picture.box(die_layer, die_box)

    # SRAM macros
    for name, box in sorted(macros):
        picture.box(macro_layer, box)
        kind = re.sub(r"RM_IHPSG13_(\w+?)_(\d+x\d+).*", r"\1 \2", components[name][0])
        lines = macro_title(text, short_name(name), box.width())
        y = box.center().y + (len(lines) - 1) * text.line / 2 + 0.2 * text.height
        for line in lines:
            picture.label(text_layer, line, box.center().x - text.char * len(line) / 2, y, text.height)
            y -= text.line
        picture.label(text_layer, kind, box.center().x - 0.8 * text.char * len(kind) / 2, y + 0.1 * text.height,
                      0.8 * text.height)

    # Pins and their labels
    # Pins are a track or two apart, far below a pixel, so a run of pins shows as a bar of
    # ticks outside the die edge, in the colour of its port prefix.
    extent = db.DBox(die_box)
    for edge in EDGES:
        for run in edges.get(edge, []):
            for position, name, _ in run:
                layer = pin_layers[prefix(port_names([name])[0])]
                if edge == "west":
                    box = db.DBox(die_box.left - tick, position - 0.6, die_box.left, position + 0.6)
                elif edge == "east":
                    box = db.DBox(die_box.right, position - 0.6, die_box.right + tick, position + 0.6)
                elif edge == "north":
                    box = db.DBox(position - 0.6, die_box.top, position + 0.6, die_box.top + tick)
                else:
                    box = db.DBox(position - 0.6, die_box.bottom - tick, position + 0.6, die_box.bottom)
                picture.box(layer, box)

            lines, start = text.place(run, edge)
            if edge in ("west", "east"):
                top = start + len(lines) * text.line
                for index, line in enumerate(lines):
                    x = (die_box.left - tick - gap - len(line) * text.char if edge == "west"
                         else die_box.right + tick + gap)
                    extent += picture.label(text_layer, line, x, top - (index + 1) * text.line, text.height)
            else:
                x = start
                top = (die_box.top + tick + gap + len(lines) * text.line if edge == "north"
                       else die_box.bottom - tick - gap)
                for index, line in enumerate(lines):
                    extent += picture.label(text_layer, line, x, top - (index + 1) * text.line + 0.3 * text.height,
                                            text.height)

    # Title and legend
    pin_count = sum(len(run) for runs in edges.values() for run in runs)
    y = extent.bottom - 2.2 * text.line
    picture.label(text_layer, f"{design}: die {die_box.width():.3f} x {die_box.height():.3f} um, "
                  f"{len(macros)} SRAM macros, {pin_count} signal pins", die_box.left, y, text.height)
    y -= 1.6 * text.line
    x = die_box.left
    for layer, string in ((macro_layer, "SRAM macro"), (cell_layer, "standard cells"),
                          (row_layer, "rows, filler cells only")):
        picture.box(layer, db.DBox(x, y, x + text.height, y + text.height))
        picture.label(text_layer, string, x + 1.6 * text.height, y, text.height)
        x += (len(string) + 6) * text.char
    y -= 1.4 * text.line
    picture.label(text_layer, "VDD and VSS are TopMetal1 straps over the core and are not drawn",
                  die_box.left, y, text.height)

    margin = 1.2 * text.height
    area = db.DBox(extent.left - margin, y - margin, extent.right + margin, extent.top + margin)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    picture.save(args.output, area, args.width)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--lef", nargs="+", required=True, type=Path)
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--width", type=int, default=1000, help="pixels")
    parser.add_argument("--run-gap", type=float, default=40.0, help="um between two runs of pins on an edge")
    parser.add_argument("--edge-tolerance", type=float, default=1.0, help="um from a pin's point to its die edge")
    args = parser.parse_args()

    try:
        sizes = macro_sizes(args.lef)
        design, units, die, components, _, _ = read_def(args.def_file)
        pins = read_pins(args.def_file, units)
        die_um = [value / units for value in die]
        text = Text(die_um)
        edges = {edge: groups(edge_pins, edge, args.run_gap, text.reach)
                 for edge, edge_pins in pin_edges(pins, die_um, args.edge_tolerance).items()}
        for edge in EDGES:
            for run in edges.get(edge, []):
                ports = " ".join(port_names([name for _, name, _ in run]))
                print(f"{edge:<6} {pin_count(run):<18} {run[0][0]:9.2f} to {run[-1][0]:9.2f} um  {ports}")
        draw(args, design, units, die, components, sizes, edges, text)
    except (MapError, OSError) as error:
        print(f"outline_map: {error}", file=sys.stderr)
        return 1
    print(f"outline_map: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
