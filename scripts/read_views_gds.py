#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db


class ReadError(Exception):
    pass


# Placement orientations of the DEF as KLayout rotation and mirror codes.
ORIENTATIONS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M135, "FE": db.Trans.M45}


def kit_layer(properties, name):
    """Layer and datatype of a named layer purpose in the kit's KLayout layer properties."""
    text = Path(properties).read_text()
    match = re.search(rf"<name>{re.escape(name)}</name>\s*<source>(\d+)/(\d+)</source>", text)
    if not match:
        raise ReadError(f"{properties} does not name {name}")
    return int(match.group(1)), int(match.group(2))


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro and len(words) == 4:
                sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
    return sizes


def def_components(path):
    text = Path(path).read_text()
    match = re.search(r"^COMPONENTS \d+ ;\s*$(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise ReadError(f"{path} has no COMPONENTS section")
    components = []
    for statement in match.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if words[0] != "-" or len(words) < 3:
            raise ReadError(f"unparsed component: {statement.strip()[:80]}")
        components.append((words[1], words[2], place.groups() if place else None))
    return components


def kit_empty_cells(paths):
    """Cells that the kit's own layouts ship without shapes."""
    empty = set()
    for path in paths:
        layout = db.Layout()
        layout.read(str(path))
        empty.update(cell.name for cell in layout.each_cell() if cell.bbox().empty())
    return empty


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True, type=Path, help="the block's abstract, for its SIZE")
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--cell-lefs", nargs="+", required=True, type=Path)
    parser.add_argument("--kit-layouts", nargs="+", required=True, type=Path)
    parser.add_argument("--layer-properties", required=True, type=Path, help="the kit's .lyp")
    parser.add_argument("--macro-prefix", default="RM_IHPSG13_")
    parser.add_argument("--chip-layer", default="TopMetal2")
    parser.add_argument("--report", required=True, type=Path)
    args = parser.parse_args()

    details = ["GDS", f"  view: {args.gds}", f"  layout: {args.def_file}", ""]
    results = []

    def result(item, passed, figure, faults=()):
        results.append((item, passed, figure, list(faults)))

    try:
        read(args, details, result)
    except ReadError as error:
        result("gds read", False, f"could not be read: {error}")
    except Exception as error:
        result("gds read", False, f"the reading stopped: {error!r}")

    lines = list(details)
    for item, _, _, faults in results:
        if faults:
            lines.append(f"{item} faults:")
            lines.extend(f"  {fault}" for fault in faults[:40])
            if len(faults) > 40:
                lines.append(f"  and {len(faults) - 40} more")
    lines.append("")
    lines.extend(f"{'PASS' if passed else 'FAIL'} {item:<14} {figure}" for item, passed, figure, _ in results)
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if any(not passed for _, passed, _, _ in results) else 0


def read(args, details, result):
    chip_layer = kit_layer(args.layer_properties, f"{args.chip_layer}.drawing")
    boundary_layers = [kit_layer(args.layer_properties, f"prBoundary.{purpose}") for purpose in ("drawing", "boundary")]
    details += [f"  {args.chip_layer}.drawing is {chip_layer[0]}/{chip_layer[1]}, prBoundary "
                + ", ".join(f"{layer}/{datatype}" for layer, datatype in boundary_layers)
                + f" ({args.layer_properties})", ""]

    if not args.gds.exists():
        raise ReadError(f"{args.gds} is missing")
    layout = db.Layout()
    layout.read(str(args.gds))
    dbu = layout.dbu

    # TOP CELL
    tops = layout.top_cells()
    names = sorted(cell.name for cell in tops)
    result("top cell", names == [args.top], f"{', '.join(names) or 'none'}"
           + ("" if names == [args.top] else f", expected {args.top} alone"))
    top = layout.cell(args.top)
    if top is None:
        raise ReadError(f"no cell {args.top}, nothing more can be checked")

    # CELLS
    # A cell without shapes anywhere below it is a layout that went missing at the merge,
    # unless the kit's own layout ships it that way.
    kit_empty = kit_empty_cells(args.kit_layouts)
    faults = []
    shipped_empty = []
    called = [layout.cell(index) for index in top.called_cells()]
    for cell in called:
        if cell.is_ghost_cell():
            faults.append(f"{cell.name} is referenced but not defined")
        elif cell.bbox().empty():
            base = re.sub(r"\$\d+$", "", cell.name)
            if base in kit_empty:
                shipped_empty.append(cell.name)
            else:
                faults.append(f"{cell.name} has no shapes")
    details.append(f"Cells: {len(called)} below {args.top}, {len(shipped_empty)} empty as the kit ships them"
                   + (f" ({', '.join(sorted(shipped_empty)[:4])}{' ...' if len(shipped_empty) > 4 else ''})"
                      if shipped_empty else ""))
    result("cell geometry", not faults, f"{len(called) - len(faults)} of {len(called)} cells below {args.top} "
           "have geometry or are empty in the kit's own layout", faults)

    # PLACED CELLS AGAINST THE DEF
    placed = Counter()
    macros = []
    for instance in top.each_inst():
        count = instance.size() if instance.is_regular_array() else 1
        placed[instance.cell.name] += count
        if instance.cell.name.startswith(args.macro_prefix):
            macros.append(instance)
    components = def_components(args.def_file)
    masters = Counter(master for _, master, _ in components)
    faults = [f"{master}: {count} in the DEF, {placed.get(master, 0)} in the GDS"
              for master, count in sorted(masters.items()) if placed.get(master, 0) != count]
    cell_types = sorted(master for master in masters if not master.startswith(args.macro_prefix))
    others = sorted(name for name in placed if name not in masters and not name.startswith("VIA"))
    faults += [f"{name}: {placed[name]} in the GDS, not a DEF component" for name in others]
    details.append(f"Placed: {sum(masters.values())} components of {len(masters)} cell types in the DEF, "
                   f"{len(cell_types)} of them standard cells; "
                   f"{sum(count for name, count in placed.items() if name.startswith('VIA'))} via instances")
    result("placed cells", not faults, f"{len(cell_types)} standard cell types and "
           f"{sum(1 for _, master, _ in components if master.startswith(args.macro_prefix))} macros in the DEF, "
           + ("the same counts in the GDS" if not faults else f"{len(faults)} counts differ in the GDS"), faults)

    # SRAM MACROS
    sizes = lef_sizes(args.cell_lefs)
    expected = {}
    faults = []
    for name, master, place in components:
        if not master.startswith(args.macro_prefix):
            continue
        if place is None or master not in sizes or place[2] not in ORIENTATIONS:
            faults.append(f"{name}: no placement or size to compare with")
            continue
        rotation = db.Trans(ORIENTATIONS[place[2]], 0, 0)
        box = rotation * db.Box(0, 0, *sizes[master])
        origin = db.Vector(int(place[0]) - box.left, int(place[1]) - box.bottom)
        expected[(master, str(db.Trans(ORIENTATIONS[place[2]], origin)))] = name
    lines = []
    for instance in sorted(macros, key=lambda instance: (instance.cell.name, instance.trans.disp.x)):
        key = (instance.cell.name, str(instance.trans))
        name = expected.pop(key, None)
        box = instance.bbox()
        lines.append(f"  {instance.cell.name:<34} {name or 'no DEF instance here':<40} "
                     f"{instance.trans.to_dtype(dbu)}  bbox {box.to_dtype(dbu)}")
        if name is None:
            faults.append(f"{instance.cell.name} at {instance.trans.to_dtype(dbu)} matches no DEF placement")
    faults += [f"{name} ({master}, {trans}) has no GDS instance" for (master, trans), name in expected.items()]
    details += ["SRAM macros in the GDS:"] + lines
    result("macros", not faults and len(macros) > 0, f"{len(macros)} SRAM instances in the GDS"
           + (", each at its DEF placement" if not faults else f", {len(faults)} placements differ"), faults)

    # CHIP LAYER
    # Every purpose of the layer counts, labels too: the block leaves the layer to the chip.
    counts = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != chip_layer[0]:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            counts[f"{info.layer}/{info.datatype}"] += 1
            shapes.next()
    total = sum(counts.values())
    result(args.chip_layer.lower(), total == 0, f"no shape on layer {chip_layer[0]}" if not total
           else f"{total} shapes on layer {chip_layer[0]}",
           [f"{count} shapes on {key}" for key, count in sorted(counts.items())])

    # OUTLINE
    size = None
    for line in args.lef.read_text().splitlines():
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
        if match:
            size = (round(float(match.group(1)) / dbu), round(float(match.group(2)) / dbu))
            break
    if size is None:
        raise ReadError(f"{args.lef} has no SIZE")
    boundary = db.Region()
    for layer, datatype in boundary_layers:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            boundary.insert(top.shapes(index))
    outline = boundary.bbox() if not boundary.is_empty() else top.bbox()
    source = "prBoundary" if not boundary.is_empty() else "the top cell's bounding box"
    wanted = db.Box(0, 0, *size)
    faults = []
    if outline != wanted:
        faults.append(f"{source} {outline.to_dtype(dbu)} against the LEF SIZE {wanted.to_dtype(dbu)}")
    if not boundary.is_empty() and not top.bbox().inside(outline):
        faults.append(f"shapes reach beyond the boundary: the top cell spans {top.bbox().to_dtype(dbu)}")
    result("outline", not faults, f"{source} {outline.to_dtype(dbu)}, LEF SIZE "
           f"{size[0] * dbu:.3f} x {size[1] * dbu:.3f} um", faults)


if __name__ == "__main__":
    sys.exit(main())
