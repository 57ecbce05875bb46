#!/usr/bin/env python3
"""Picture of the clk_dsp arrival at every register and SRAM clock pin of the final layout,
from the clock check's table of one corner and mode."""

import argparse
import csv
import re
import sys
from pathlib import Path

import klayout.db as db

from gate_map import MACRO_MASTER, PHYSICAL_MASTER, ROTATED, MapError, Picture, macro_sizes, read_def

# Arrival against the register mean, in ns: upper bound of each band and its colour.
BANDS = ((-0.15, 0x08306b, "0.15 ns or more before the mean"),
         (-0.05, 0x4292c6, "0.05 to 0.15 ns before"),
         (0.05, 0xbdbdbd, "within 0.05 ns of the mean"),
         (0.10, 0xfd8d3c, "0.05 to 0.10 ns after"),
         (float("inf"), 0xa50f15, "0.10 ns or more after"))


def read_arrivals(path):
    flops, macros = {}, {}
    with open(path) as table:
        lines = [line for line in table if not line.startswith("#")]
    for row in csv.DictReader(lines, delimiter="\t"):
        if not {"pin", "kind", "arrival_ns"} <= set(row) or not set(row) <= {"pin", "kind", "arrival_ns", "slew_ns"}:
            raise MapError(f"{path}: columns {sorted(row)} are not pin, kind, arrival_ns and slew_ns")
        try:
            arrival = float(row["arrival_ns"])
        except ValueError:
            raise MapError(f"{path}: {row['pin']} has no arrival ({row['arrival_ns']})")
        instance = row["pin"].rsplit("/", 1)[0]
        (macros if row["kind"] == "macro" else flops).setdefault(instance, []).append((row["pin"], arrival))
    if not flops or not macros:
        raise MapError(f"{path}: no register or no SRAM clock pin")
    return flops, macros


def def_name(instance):
    # The clock table writes names as the timer does, the DEF escapes brackets.
    return re.sub(r"([\[\]])", r"\\\1", instance)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--arrivals", required=True, type=Path, help="clock check table of one corner and mode")
    parser.add_argument("--lef", nargs="+", required=True, type=Path)
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--width", type=int, default=1600, help="pixels")
    args = parser.parse_args()

    try:
        sizes = macro_sizes(args.lef)
        design, units, die, components, _, _ = read_def(args.def_file)
        flops, macros = read_arrivals(args.arrivals)
        mean = sum(arrival for pins in flops.values() for _, arrival in pins) / sum(len(p) for p in flops.values())
        missing = [name for name in list(flops) + list(macros) if def_name(name) not in components]
        if missing:
            raise MapError(f"{len(missing)} clock sinks not placed in {args.def_file}, first {missing[0]}")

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

        cell_layer = picture.layer(0xeeeeee, 0xeeeeee)
        macro_layer = picture.layer(0xf7f7f7, 0x30404f, width=2)
        die_layer = picture.layer(0xffffff, 0x000000, dither=1, width=2)
        band_layers = [picture.layer(colour, colour) for _, colour, _ in BANDS]
        text_layer = picture.layer(0x000000, 0x000000)

        die_box = db.DBox(die[0] * scale, die[1] * scale, die[2] * scale, die[3] * scale)
        picture.box(die_layer, die_box)
        text_height = die_box.width() / 110
        for name, (master, *_) in components.items():
            if PHYSICAL_MASTER.match(master) or MACRO_MASTER.match(master):
                continue
            picture.box(cell_layer, outline(name))

        def band(offset):
            return next(index for index, (bound, _, _) in enumerate(BANDS) if offset < bound)

        counts = [0] * len(BANDS)
        for name, pins in flops.items():
            offset = pins[0][1] - mean
            counts[band(offset)] += 1
            picture.box(band_layers[band(offset)], outline(def_name(name)).enlarged(1.5, 1.5))

        # Each macro is filled in the band of its clock pins' arrival and labelled with the lead.
        for name, pins in macros.items():
            box = outline(def_name(name))
            earliest = min(arrival for _, arrival in pins)
            picture.box(macro_layer, box)
            picture.box(band_layers[band(earliest - mean)],
                        db.DBox(box.right - 0.2 * box.width(), box.bottom + 0.15 * box.height(),
                                box.right - 0.05 * box.width(), box.bottom + 0.5 * box.height()))
            title = name.removesuffix(".u_macro").split(".")[-1].removeprefix("u_").replace("_", " ")
            leads = ", ".join(f"{pin.rsplit('/', 1)[1]} {mean - arrival:.3f}" for pin, arrival in sorted(pins))
            picture.label(text_layer, title, box.left + text_height, box.top - 2.2 * text_height, text_height)
            picture.label(text_layer, f"lead {leads} ns", box.left + text_height, box.top - 4.0 * text_height,
                          0.8 * text_height)

        row = 2.4 * text_height
        top = die_box.bottom - 1.5 * row
        picture.label(text_layer, f"{design}: clk_dsp arrival at {len(flops)} registers and "
                      f"{sum(len(p) for p in macros.values())} SRAM clock pins, register mean {mean:.3f} ns "
                      f"({args.arrivals.stem.removeprefix('clock_').replace('_', ', ')})",
                      die_box.left, top, 1.2 * text_height)
        top -= 1.8 * row
        column_width = die_box.width() / 3
        for index, (_, _, string) in enumerate(BANDS):
            x = die_box.left + (index % 3) * column_width
            y = top - (index // 3) * row
            picture.box(band_layers[index], db.DBox(x, y, x + 1.2 * text_height, y + 1.2 * text_height))
            picture.label(text_layer, f"{string}: {counts[index]} registers", x + 2 * text_height, y, text_height)
        y = top - 2 * row
        margin = 1.5 * text_height
        area = db.DBox(die_box.left - margin, y - margin, die_box.right + margin, die_box.top + margin)
        args.output.parent.mkdir(parents=True, exist_ok=True)
        picture.save(args.output, area, args.width)
    except (MapError, OSError) as error:
        print(f"clock_map: {error}", file=sys.stderr)
        return 1
    print(f"clock_map: register mean {mean:.3f} ns, bands {counts}, wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
