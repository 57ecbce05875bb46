#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

import klayout.db as db

from gate_map import COLOURS, PHYSICAL_MASTER, MapError, Picture
from spare_check import (CheckError, build_groups, outline, read_def, read_lefs, read_plan, spare_names,
                         standard_cell_area, worst_point)

BROKEN = 0xd62728


def load(args):
    plan, faults = read_plan(args.plan)
    if faults:
        raise MapError("; ".join(faults))
    macros, sites = read_lefs(args.lef)
    design = read_def(args.def_file)
    missing = sorted({master for master, *_ in design["components"].values()} - set(macros))
    if missing:
        raise MapError(f"no LEF view of {', '.join(missing)}")
    cells, faults = spare_names(design["components"], plan)
    if faults:
        raise MapError("; ".join(faults))
    if not cells:
        raise MapError(f"no spare group in {args.def_file}")
    groups = build_groups(cells, design["components"], plan, macros, design["units"])
    rows, obstacles = standard_cell_area(design, macros, sites)
    centres = [(*group["centre"], number) for number, group in groups.items() if not group["faults"]]
    worst = worst_point(rows, obstacles, centres) if centres else None
    return design, macros, groups, worst


def draw(args, design, macros, groups, worst):
    units = design["units"]
    components = design["components"]
    picture = Picture(0.001)
    dbu = picture.layout.dbu

    # Layers, bottom first
    cell_layer = picture.layer(0xe8e8e8, 0xe8e8e8)
    macro_layer = picture.layer(0xeef2f7, 0x30404f, width=2)
    die_layer = picture.layer(0xffffff, 0x000000, dither=1, width=2)
    reach_layer = picture.layer(0xffffff, 0x9ecae1, dither=1)
    palette = [colour for colour in COLOURS if colour != BROKEN]
    colours = [palette[index % len(palette)] for index in range(len(groups))]
    group_layers = [picture.layer(colour, colour, dither=1, width=2) for colour in colours]
    broken_layer = picture.layer(BROKEN, BROKEN, dither=1, width=3)
    far = worst is not None and worst[0] > args.max_distance
    worst_layer = picture.layer(BROKEN, BROKEN) if far else picture.layer(0x000000, 0x000000)
    text_layer = picture.layer(0x000000, 0x000000)

    die = [value / units for value in design["die"]]
    die_box = db.DBox(*die)
    picture.box(die_layer, die_box)
    text_height = die_box.width() / 110

    # Standard cells and macros
    for name, component in components.items():
        master = component[0]
        if PHYSICAL_MASTER.match(master) or component[1] == "UNPLACED":
            continue
        box = db.DBox(*outline(component, macros, units))
        if macros[master]["class"] != "BLOCK":
            picture.box(cell_layer, box)
            continue
        picture.box(macro_layer, box)
        title = name.removesuffix(".u_macro").split(".")[-1].removeprefix("u_").replace("_", " ")
        picture.label(text_layer, title, box.left + text_height, box.top - 2.2 * text_height, text_height)
        picture.label(text_layer, master, box.left + text_height, box.top - 4.0 * text_height, 0.6 * text_height)

    # Reach of each whole group, clipped to the die
    die_region = db.Region(die_box.to_itype(dbu))
    for group in groups.values():
        if group["faults"] or "centre" not in group:
            continue
        x, y = group["centre"]
        reach = args.max_distance
        diamond = db.DPolygon([db.DPoint(x - reach, y), db.DPoint(x, y + reach), db.DPoint(x + reach, y),
                               db.DPoint(x, y - reach)])
        picture.top.shapes(reach_layer).insert(db.Region(diamond.to_itype(dbu)) & die_region)

    # Groups, boxed over their cells and numbered
    for index, (number, group) in enumerate(groups.items()):
        if not group["boxes"]:
            continue
        box = db.DBox()
        for cell in group["boxes"]:
            box += db.DBox(*cell)
        box = box.enlarged(1.0, 1.0)
        picture.box(broken_layer if group["faults"] else group_layers[index], box)
        string = str(number) + (" not whole" if group["faults"] else "")
        picture.label(text_layer, string, box.right + 0.3 * text_height, box.top - text_height / 2, text_height)

    # Worst point
    if worst:
        distance, x, y, number = worst
        size = 0.6 * text_height
        picture.box(worst_layer, db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))
        string = f"worst {distance:.0f} um" + (" over the limit" if far else "")
        width = 0.75 * text_height * len(string)
        left = x + size if x + size + width < die_box.right else x - size - width
        bottom = y - text_height / 2
        bottom = min(max(bottom, die_box.bottom + 0.2 * text_height), die_box.top - 1.2 * text_height)
        picture.label(text_layer, string, left, bottom, text_height)

    # Legend below the die
    row = 2.2 * text_height
    whole = sum(1 for group in groups.values() if not group["faults"])
    top = die_box.bottom - 1.5 * row
    picture.label(text_layer, f"{args.def_file.stem}: {len(groups)} spare groups, {whole} whole",
                  die_box.left, top, 1.2 * text_height)
    y = top - 1.4 * row
    column = die_box.width() / 3
    for step, (layer, string) in enumerate((
            (group_layers[0], "spare group and its number"),
            (reach_layer, f"{args.max_distance:g} um reach of a whole group"),
            (broken_layer, "group that is not whole"))):
        x = die_box.left + step * column
        picture.box(layer, db.DBox(x, y, x + 1.2 * text_height, y + 1.2 * text_height))
        picture.label(text_layer, string, x + 2 * text_height, y, 0.9 * text_height)
    y -= row
    picture.box(macro_layer, db.DBox(die_box.left, y, die_box.left + 1.2 * text_height, y + 1.2 * text_height))
    picture.label(text_layer, "SRAM macro", die_box.left + 2 * text_height, y, 0.9 * text_height)
    x = die_box.left + column
    picture.box(worst_layer, db.DBox(x + 0.3 * text_height, y + 0.3 * text_height, x + 0.9 * text_height,
                                     y + 0.9 * text_height))
    label = "point farthest from a whole group" if worst else "no whole group, no point covered"
    picture.label(text_layer, label, x + 2 * text_height, y, 0.9 * text_height)

    margin = 1.5 * text_height
    area = db.DBox(die_box.left - margin, y - margin, die_box.right + margin, die_box.top + margin)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    picture.save(args.output, area, args.width)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--lef", action="extend", nargs="+", required=True, type=Path)
    parser.add_argument("--plan", required=True, type=Path)
    parser.add_argument("--max-distance", required=True, type=float, help="um, radius of each group's diamond")
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--width", type=int, default=1600, help="pixels")
    args = parser.parse_args()
    try:
        design, macros, groups, worst = load(args)
        draw(args, design, macros, groups, worst)
    except (MapError, CheckError, OSError) as error:
        print(f"SPARE MAP FAIL: {error}")
        return 1
    summary = f"worst point {worst[0]:.1f} um from group {worst[3]}" if worst else "no whole group"
    print(f"SPARE MAP: {len(groups)} groups, {summary}, in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
