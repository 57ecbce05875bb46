#!/usr/bin/env python3
"""Compare an ECO's DEF with its start DEF: cells added, removed, moved and resized, and
nets that are new, gone or routed differently."""

import argparse
import re
import sys
from pathlib import Path

FILL = re.compile(r"sg13g2_fill_\d+$")
LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
          "TopVia2", "TopMetal2"]


class ReportError(Exception):
    pass


# DEF
def sections(path):
    """The COMPONENTS and NETS statements of a DEF, each as one string."""
    wanted = {"COMPONENTS": [], "NETS": []}
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if current is None:
                if fields[0] in wanted:
                    current = fields[0]
                continue
            if fields[0] == "END" and len(fields) > 1 and fields[1] == current:
                if statement:
                    raise ReportError(f"{path}: {current} ends inside a statement")
                current = None
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                wanted[current].append(" ".join(statement))
                statement = []
    for name, statements in wanted.items():
        if not statements:
            raise ReportError(f"{path}: no {name} section")
    return wanted


def components(statements):
    cells = {}
    for text in statements:
        match = re.match(r"- (\S+) (\S+)", text)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not match or not place:
            raise ReportError(f"unread component: {text[:120]}")
        cells[match.group(1)] = (match.group(2), int(place.group(2)), int(place.group(3)), place.group(4))
    return cells


def nets(statements):
    routes = {}
    for text in statements:
        match = re.match(r"- (\S+)", text)
        if not match:
            raise ReportError(f"unread net: {text[:120]}")
        routes[match.group(1)] = text
    return routes


def is_clock(text):
    return re.search(r"\+ USE CLOCK\b", text) is not None


# A routed element is a wire, a patch or a via. A via's change counts on its cut layer and
# on the metals below and above it.
def route_elements(text):
    routed = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b(.*)", text)
    if not routed:
        return []
    elements = []
    for part in re.split(r"\bNEW\b|\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", routed.group(0))[1:]:
        part = re.sub(r"\s*(;|\+ .*)$", "", part.strip())
        fields = part.split()
        if fields:
            elements.append((fields[0], " ".join(fields)))
    return elements


def element_layers(element):
    layer, text = element
    via = re.search(r"\b(Via|TopVia)(\d)\w*$", text)
    if not via:
        return {layer}
    number = int(via.group(2))
    if via.group(1) == "Via":
        upper = f"Metal{number + 1}" if number < 5 else "TopMetal1"
        return {layer, f"Via{number}", upper}
    return {layer, f"TopVia{number}", f"TopMetal{number}"}


def wire_length(text):
    """Length of a net's wires in DEF units, vias and patches aside."""
    total = 0
    for layer, element in route_elements(text):
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", element.split(" RECT ")[0])
        if len(points) != 2:
            continue
        (x0, y0), (x1, y1) = points
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        total += abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
    return total


def changed_layers(before, after):
    old, new = set(route_elements(before)), set(route_elements(after))
    layers = set()
    for element in old ^ new:
        layers |= element_layers(element)
    return layers


# COMPARISON
def compare(start_def, eco_def):
    start = sections(start_def)
    eco = sections(eco_def)
    start_cells = components(start["COMPONENTS"])
    eco_cells = components(eco["COMPONENTS"])
    start_nets = nets(start["NETS"])
    eco_nets = nets(eco["NETS"])

    result = {"added": [], "removed": [], "moved": [], "resized": [], "fill_added": 0, "fill_removed": 0}
    for name in sorted(set(eco_cells) - set(start_cells)):
        if FILL.match(eco_cells[name][0]):
            result["fill_added"] += 1
        else:
            result["added"].append((name, eco_cells[name]))
    for name in sorted(set(start_cells) - set(eco_cells)):
        if FILL.match(start_cells[name][0]):
            result["fill_removed"] += 1
        else:
            result["removed"].append((name, start_cells[name]))
    for name in sorted(set(start_cells) & set(eco_cells)):
        before = start_cells[name]
        after = eco_cells[name]
        if before[1:] != after[1:]:
            result["moved"].append((name, before, after))
        if before[0] != after[0]:
            result["resized"].append((name, before, after))
    result["nets_added"] = sorted(set(eco_nets) - set(start_nets))
    result["nets_removed"] = sorted(set(start_nets) - set(eco_nets))
    result["nets_rerouted"] = sorted(name for name in set(start_nets) & set(eco_nets)
                                     if start_nets[name] != eco_nets[name])
    result["clock_nets"] = {name for name in result["nets_rerouted"] if is_clock(eco_nets[name])}
    layers = {}
    for name in result["nets_rerouted"]:
        for layer in changed_layers(start_nets[name], eco_nets[name]):
            layers.setdefault(layer, set()).add(name)
    for name in result["nets_added"]:
        for layer in changed_layers("", eco_nets[name]):
            layers.setdefault(layer, set()).add(name)
    for name in result["nets_removed"]:
        for layer in changed_layers(start_nets[name], ""):
            layers.setdefault(layer, set()).add(name)
    result["layers"] = layers
    result["lengths"] = {name: (wire_length(start_nets.get(name, "")), wire_length(eco_nets[name]))
                         for name in result["nets_added"] + result["nets_rerouted"]}
    return result


def place(cell, dbu):
    return f"{cell[0]} at ({cell[1] / dbu:.2f}, {cell[2] / dbu:.2f}) {cell[3]}"


def write_report(result, path, dbu, touched):
    lines = ["cells added (fill aside)\t" + str(len(result["added"]))]
    lines += [f"  added\t{name}\t{place(cell, dbu)}" for name, cell in result["added"]]
    lines.append("cells removed (fill aside)\t" + str(len(result["removed"])))
    lines += [f"  removed\t{name}\t{place(cell, dbu)}" for name, cell in result["removed"]]
    lines.append("cells moved\t" + str(len(result["moved"])))
    lines += [f"  moved\t{name}\t{place(before, dbu)} -> {place(after, dbu)}" for name, before, after in result["moved"]]
    lines.append("cells resized\t" + str(len(result["resized"])))
    lines += [f"  resized\t{name}\t{before[0]} -> {after[0]}" for name, before, after in result["resized"]]
    lines.append(f"fill cells removed\t{result['fill_removed']}")
    lines.append(f"fill cells added\t{result['fill_added']}")
    lines.append("nets added\t" + str(len(result["nets_added"])))
    lines += [f"  net added\t{name}\t{result['lengths'][name][1] / dbu:.1f} um" for name in result["nets_added"]]
    lines.append("nets removed\t" + str(len(result["nets_removed"])))
    lines += [f"  net removed\t{name}" for name in result["nets_removed"]]
    lines.append("nets rerouted\t" + str(len(result["nets_rerouted"])))
    for name in result["nets_rerouted"]:
        how = "touched by the ECO" if name in touched else "moved by the router"
        kind = "\tclock" if name in result["clock_nets"] else ""
        before, after = result["lengths"][name]
        lines.append(f"  net rerouted\t{name}\t{how}{kind}\t{before / dbu:.1f} -> {after / dbu:.1f} um")
    layers = sorted(result["layers"], key=lambda layer: LAYERS.index(layer) if layer in LAYERS else len(LAYERS))
    lines.append("layers changed\t" + " ".join(layers))
    lines += [f"  layer\t{layer}\t{len(result['layers'][layer])} nets" for layer in layers]
    moved = [name for name in result["nets_rerouted"] if name not in touched]
    lines.append(f"nets moved by the router alone\t{len(moved)}, "
                 f"{sum(1 for name in moved if name in result['clock_nets'])} of them clock nets")
    text = "\n".join(lines) + "\n"
    Path(path).write_text(text)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start_def")
    parser.add_argument("eco_def")
    parser.add_argument("--report", required=True)
    parser.add_argument("--touched", help="the nets that the ECO script changed, one a line")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--max-moved", type=int, default=0, help="start cells that may move")
    parser.add_argument("--max-added", type=int, help="cells that may be added; with 0, fill may not change either")
    args = parser.parse_args()
    try:
        touched = set(Path(args.touched).read_text().split()) if args.touched else set()
        result = compare(args.start_def, args.eco_def)
    except (OSError, ReportError) as error:
        print(f"ECO REPORT FAIL: {error}")
        return 1
    print(write_report(result, args.report, args.dbu, touched), end="")
    if not result["added"] and not result["nets_rerouted"]:
        print("ECO REPORT FAIL: the two layouts do not differ")
        return 1
    if len(result["moved"]) > args.max_moved or result["removed"]:
        print(f"ECO REPORT FAIL: {len(result['moved'])} start cells moved and {len(result['removed'])} removed")
        return 1
    if args.max_added is not None:
        fill = 0 if args.max_added else result["fill_added"] + result["fill_removed"]
        if len(result["added"]) > args.max_added or result["resized"] or fill:
            print(f"ECO REPORT FAIL: {len(result['added'])} cells added, {len(result['resized'])} resized and "
                  f"{fill} fill cells changed, where {args.max_added} may be added")
            return 1
    print("ECO REPORT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
