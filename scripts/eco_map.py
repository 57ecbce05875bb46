#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

from gate_map import COLOURS, MACRO_MASTER, PHYSICAL_MASTER, ROTATED, MapError, Picture, macro_sizes, read_def


# ECO CELLS
# The cells that the ECO added, as its change list gives them, and the spares that it
# took, as its list of taken spares gives them.
def added_cells(changes):
    names = []
    for line in Path(changes).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) >= 2 and fields[0].strip() == "added":
            names.append(fields[1])
    return names


def taken_spares(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:4] != ["instance", "kind", "group", "drives"]:
        raise MapError(f"{path}: the first line is not the header instance kind group drives")
    return [line.split("\t")[0] for line in lines[1:] if line.strip()]


def draw(args, design, units, die, components, sizes, cells, reconnected):
    scale = 1.0 / units
    picture = Picture(0.001)

    def outline(name):
        if name not in components:
            raise MapError(f"{name} is not in the DEF")
        master, x, y, orientation = components[name]
        if master not in sizes:
            raise MapError(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        if orientation in ROTATED:
            width, height = height, width
        return db.DBox(x * scale, y * scale, x * scale + width, y * scale + height)

    cell_layer = picture.layer(0xe0e0e0, 0xe0e0e0)
    macro_layer = picture.layer(0xeef2f7, 0x30404f, width=2)
    die_layer = picture.layer(0xffffff, 0x000000, dither=1, width=2)
    colours = [COLOURS[i % len(COLOURS)] for i in range(len(cells))]
    marker_layers = [picture.layer(colour, 0x000000, width=2) for colour in colours]
    open_layer = picture.layer(0xffffff, 0xd62728, width=3)
    text_layer = picture.layer(0x000000, 0x000000)

    die_box = db.DBox(die[0] * scale, die[1] * scale, die[2] * scale, die[3] * scale)
    picture.box(die_layer, die_box)
    text_height = die_box.width() / 110

    # Standard cells and macros
    for name, (master, *_) in components.items():
        if PHYSICAL_MASTER.match(master):
            continue
        picture.box(macro_layer if MACRO_MASTER.match(master) else cell_layer, outline(name))
        if MACRO_MASTER.match(master):
            box = outline(name)
            title = name.removesuffix(".u_macro").split(".")[-1].removeprefix("u_").replace("_", " ")
            picture.label(text_layer, title, box.left + text_height, box.top - 2.2 * text_height, text_height)

    # ECO cells, numbered
    marker = args.marker / 2
    for index, name in enumerate(cells):
        centre = outline(name).center()
        picture.box(marker_layers[index], db.DBox(centre.x - marker, centre.y - marker,
                                                  centre.x + marker, centre.y + marker))
        picture.label(text_layer, str(index + 1), centre.x + marker + 0.3 * text_height,
                      centre.y - text_height / 2 + (index % 3 - 1) * 1.1 * text_height, text_height)

    # Start cells whose inputs the ECO moved, as open squares
    for name in reconnected:
        centre = outline(name).center()
        picture.box(open_layer, db.DBox(centre.x - marker, centre.y - marker, centre.x + marker, centre.y + marker))
        picture.label(text_layer, "R", centre.x + marker + 0.3 * text_height, centre.y - text_height / 2, text_height)

    # Legend below the die
    row = 2.0 * text_height
    columns = 3
    column_width = die_box.width() / columns
    top = die_box.bottom - 1.5 * row
    picture.label(text_layer, f"{design}: {len(cells)} cells {args.what} by the ECO", die_box.left, top,
                  1.2 * text_height)
    top -= 1.6 * row
    for index, name in enumerate(cells):
        x = die_box.left + (index % columns) * column_width
        y = top - (index // columns) * row
        picture.box(marker_layers[index], db.DBox(x, y - 0.1 * text_height, x + 1.2 * text_height,
                                                  y + 1.1 * text_height))
        picture.label(text_layer, f"{index + 1} {name} ({components[name][0]})", x + 2 * text_height, y,
                      0.8 * text_height)
    y = top - ((len(cells) + columns - 1) // columns) * row
    for name in reconnected:
        picture.box(open_layer, db.DBox(die_box.left, y - 0.1 * text_height, die_box.left + 1.2 * text_height,
                                        y + 1.1 * text_height))
        picture.label(text_layer, f"R {name} ({components[name][0]}), an input moved by the ECO",
                      die_box.left + 2 * text_height, y, 0.8 * text_height)
        y -= row
    margin = 1.5 * text_height
    area = db.DBox(die_box.left - margin, y - margin, die_box.right + margin, die_box.top + margin)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    picture.save(args.output, area, args.width)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--changes", required=True, type=Path, help="the ECO's change list")
    parser.add_argument("--taken", type=Path, help="the ECO's list of taken spares")
    parser.add_argument("--reconnected", type=Path, help="start cells whose inputs the ECO moved, one a line")
    parser.add_argument("--lef", nargs="+", required=True, type=Path)
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--width", type=int, default=1600, help="pixels")
    parser.add_argument("--marker", type=float, default=24.0, help="um, side of a cell's square")
    args = parser.parse_args()
    try:
        cells = added_cells(args.changes)
        args.what = "added"
        if args.taken:
            cells += taken_spares(args.taken)
            args.what = "added or taken" if len(cells) > len(taken_spares(args.taken)) else "taken"
        if not cells:
            raise MapError(f"{args.changes}: no added cell, and no taken spare")
        sizes = macro_sizes(args.lef)
        design, units, die, components, _, _ = read_def(args.def_file)
        reconnected = args.reconnected.read_text().split() if args.reconnected else []
        draw(args, design, units, die, components, sizes, cells, reconnected)
    except (OSError, MapError) as error:
        print(f"ECO MAP FAIL: {error}")
        return 1
    print(f"ECO MAP: {len(cells)} cells marked in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
