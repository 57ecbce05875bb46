#!/usr/bin/env python3

import argparse
import os
import sys
from pathlib import Path

import klayout.db as db


class CheckError(Exception):
    pass


def kit_layers(layer_map, name):
    """Layer and datatype of each purpose of a layer in the kit's map for LEF and DEF."""
    drawing = None
    purposes = {}
    for line in Path(layer_map).read_text().splitlines():
        fields = line.split()
        if len(fields) < 4 or line.lstrip().startswith("#"):
            continue
        if fields[0] != name and not (fields[0] == "NAME" and fields[1].startswith(name + "/")):
            continue
        layer, datatype = int(fields[2]), int(fields[3])
        purposes[(layer, datatype)] = "label" if fields[0] == "NAME" else fields[1]
        if fields[0] == name and "NET" in fields[1].split(","):
            drawing = (layer, datatype)
    if drawing is None:
        raise CheckError(f"{layer_map}: no drawing purpose for {name}")
    return drawing, purposes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=Path)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--layer-map", type=Path,
                        default=Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
                        / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    parser.add_argument("--layer", default="TopMetal2")
    parser.add_argument("--space", type=float, default=5.0, help="um")
    parser.add_argument("--width", type=float, default=5.0, help="um, lines wider than this")
    parser.add_argument("--run", type=float, default=50.0, help="um, parallel run longer than this")
    parser.add_argument("--no-shapes", action="store_true", help="any shape on the layer fails")
    parser.add_argument("--limit", type=int, default=20, help="violations listed")
    args = parser.parse_args()

    lines = [f"{args.layer} spacing (the kit's TM2.bR): {args.space} um where a line is wider than "
             f"{args.width} um and the parallel run exceeds {args.run} um", f"layout: {args.gds}"]
    faults = []
    try:
        faults, figures = measure(args)
        lines.extend(figures)
    except (CheckError, OSError, RuntimeError) as error:
        faults = [f"could not measure: {error}"]
    lines.append("")
    lines.extend(f"fault: {fault}" for fault in faults)
    lines.append(f"{args.layer} spacing: FAIL" if faults else f"{args.layer} spacing: PASS")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


def measure(args):
    drawing, purposes = kit_layers(args.layer_map, args.layer)
    if not args.gds.is_file():
        raise CheckError(f"{args.gds}: no such file")
    layout = db.Layout()
    layout.read(str(args.gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{args.gds}: {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu

    # SHAPE COUNT
    figures = [f"top cell {top.name}, {layout.cells()} cells, database unit {dbu} um",
               f"{args.layer} layers from {args.layer_map}: "
               + ", ".join(f"{layer}/{datatype} {purpose}" for (layer, datatype), purpose in sorted(purposes.items()))]
    total = 0
    for (layer, datatype), purpose in sorted(purposes.items()):
        index = layout.find_layer(layer, datatype)
        count = 0
        if index is not None:
            count = sum(1 for _ in top.begin_shapes_rec(index))
        total += count
        figures.append(f"{args.layer} shapes on {layer}/{datatype} ({purpose}): {count}")
    figures.append(f"{args.layer} shapes in all: {total}")
    faults = []
    if args.no_shapes and total:
        faults.append(f"{total} {args.layer} shapes, and the block must draw none")

    # WIDE LINE SPACING
    # Wide parts are what survives shrinking by half the width and growing back. Each is
    # measured against all of the layer, edges facing each other, projected run only.
    # Shielding stays off, because the wide part's own edge lies on its line's edge and
    # would otherwise hide the gap to a neighbour that is wide too.
    index = layout.find_layer(*drawing)
    metal = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
    metal.merge()
    half = int(round(args.width / 2 / dbu))
    wide = metal.sized(-half).sized(half) & metal
    violations = metal.separation_check(wide, int(round(args.space / dbu)), False, db.Metrics.Projection,
                                        None, int(round(args.run / dbu)) + 1, None, False)
    # Two wide lines give each gap twice, once from each side.
    pairs = list({pair.bbox().to_s(): pair for pair in violations.each()}.values())
    figures.append(f"{args.layer} drawing polygons {metal.count()}, wide parts {wide.count()}, "
                   f"violations {len(pairs)}")
    for pair in pairs[:args.limit]:
        box = pair.bbox()
        faults.append(f"space {pair.distance() * dbu:.3f} um between wide and neighbouring {args.layer} at "
                      f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
    if len(pairs) > args.limit:
        faults.append(f"{len(pairs) - args.limit} more violations")
    return faults, figures


if __name__ == "__main__":
    sys.exit(main())
