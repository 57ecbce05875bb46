#!/usr/bin/env python3
"""Compare an ECO's DEF with its start DEF: cells added, removed, moved and resized, and
nets that are new, gone or routed differently. With --keep-clock-tree, the clock nets that
a metal-only ECO must leave alone are checked as well."""

import argparse
import re
import sys
from pathlib import Path

FILL = re.compile(r"sg13g2_fill_\d+$")
BRANCH = re.compile(r"(sram|read)_clock_(branch|leaf|trunk|lag)_\d+$")
CONNECTION = re.compile(r"\s*\(\s*(\S+)\s+(\S+)\s*(?:\+\s*SYNTHESIZED\s*)?\)")
ROUTE_POINT = re.compile(r"(?:\b(RECT|VIRTUAL)\s*)?\(([^)]*)\)")
POINT_FIELDS = re.compile(r"(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?")
TREE_CELLS = {"sg13g2_buf_": ("A", "X"), "sg13g2_inv_": ("A", "Y"), "sg13g2_slgcp_": ("CLK", "GCLK")}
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


def connections(text):
    """The (instance, pin) pairs of a net statement; a port is ("PIN", name)."""
    rest = text.split(None, 2)[2] if len(text.split(None, 2)) == 3 else ""
    found = []
    match = CONNECTION.match(rest)
    while match:
        found.append((match.group(1), match.group(2)))
        rest = rest[match.end():]
        match = CONNECTION.match(rest)
    if rest.strip()[:1] not in ("+", ";"):
        raise ReportError(f"unread connections: {text[:120]}")
    return found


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


# Every point after the first adds its step from the point before, and * repeats that
# point's coordinate. A via or a patch (RECT) leaves the path where it is, and a VIRTUAL
# point moves it with no metal between. An extension value only lengthens the wire's end
# beyond its point, so it is not counted.
def wire_length(text):
    """Length of a net's wires in DEF units, vias and patches aside."""
    total = 0
    for layer, element in route_elements(text):
        previous = None
        for match in ROUTE_POINT.finditer(element):
            if match.group(1) == "RECT":
                continue
            point = POINT_FIELDS.fullmatch(match.group(2).strip())
            if not point or (previous is None and "*" in point.groups()):
                raise ReportError(f"unread route point ({match.group(2)}) in {element[:120]}")
            x = previous[0] if point.group(1) == "*" else int(point.group(1))
            y = previous[1] if point.group(2) == "*" else int(point.group(2))
            if previous is not None and match.group(1) != "VIRTUAL":
                total += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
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


# KEPT CLOCK SET
# The nets that every SRAM and read register branch instance drives or is fed by, and the
# nets of the port's tree above its leaves: the port net and every net, through buffers,
# inverters and clock gates, that clocks no register directly. A leaf that clocks
# registers may take a spare flop, so it is left out, unless it also feeds a branch: a new
# load or wire there moves every read or SRAM pin behind it. The walk stops at the
# branches, whose nets are kept whole.
def tree_cell(master):
    for prefix, pins in TREE_CELLS.items():
        if master.startswith(prefix):
            return pins
    return None


def register_clock(cells, instance, pin):
    return pin == "CLK" and not cells[instance][0].startswith("sg13g2_slgcp_")


def kept_clock_set(start_def, port):
    """Kept net names, each with the reason it is kept."""
    start = sections(start_def)
    cells = components(start["COMPONENTS"])
    statements = nets(start["NETS"])
    wiring = {name: connections(text) for name, text in statements.items()}
    pin_nets = {}
    for name, pins in wiring.items():
        for instance, pin in pins:
            if instance != "PIN" and instance not in cells:
                raise ReportError(f"{start_def}: net {name} reaches {instance}, which is no component")
            pin_nets[(instance, pin)] = name

    kept = {}
    branches = sorted(name for name in cells if BRANCH.match(name))
    if not branches:
        raise ReportError(f"{start_def}: no SRAM or read register branch instance for the kept clock set")
    for instance in branches:
        pins = tree_cell(cells[instance][0])
        if pins is None or (instance, pins[1]) not in pin_nets:
            raise ReportError(f"{start_def}: branch instance {instance} ({cells[instance][0]}) drives no net")
        kept[pin_nets[(instance, pins[1])]] = f"driven by {instance}"
    for instance in branches:
        pins = tree_cell(cells[instance][0])
        tap = pin_nets.get((instance, pins[0]))
        if tap is None:
            raise ReportError(f"{start_def}: branch instance {instance} has no net on its {pins[0]} pin")
        kept.setdefault(tap, f"feeds {instance}")

    root = pin_nets.get(("PIN", port))
    if root is None:
        raise ReportError(f"{start_def}: no net on port {port}")
    kept[root] = f"port {port}"
    queue = [root]
    seen = {root}
    while queue:
        name = queue.pop()
        if name != root and not is_clock(statements[name]):
            raise ReportError(f"{start_def}: net {name} of the {port} tree is not marked USE CLOCK")
        leaf = False
        for instance, pin in wiring[name]:
            if instance == "PIN":
                continue
            pins = tree_cell(cells[instance][0])
            if pins and pin == pins[0] and not BRANCH.match(instance):
                below = pin_nets.get((instance, pins[1]))
                if below is not None and below not in seen:
                    seen.add(below)
                    queue.append(below)
            elif register_clock(cells, instance, pin):
                leaf = True
        if not leaf:
            kept.setdefault(name, f"{port} tree above the leaves")
    return kept


def kept_changes(start_def, eco_def, kept):
    """What changed on each kept net, by net name."""
    start_nets = nets(sections(start_def)["NETS"])
    eco_nets = nets(sections(eco_def)["NETS"])
    changes = {}
    for name in sorted(kept):
        if name not in eco_nets:
            changes[name] = "gone"
            continue
        before, after = start_nets[name], eco_nets[name]
        what = []
        old, new = set(connections(before)), set(connections(after))
        if old != new:
            what.append("connections " + " ".join([f"+{i}/{p}" for i, p in sorted(new - old)] +
                                                  [f"-{i}/{p}" for i, p in sorted(old - new)]))
        if sorted(route_elements(before)) != sorted(route_elements(after)):
            layers = changed_layers(before, after)
            what.append("route on " + " ".join(sorted(layers, key=lambda layer: LAYERS.index(layer)
                                                      if layer in LAYERS else len(LAYERS))))
        if what:
            changes[name] = ", ".join(what)
    return changes


def place(cell, dbu):
    return f"{cell[0]} at ({cell[1] / dbu:.2f}, {cell[2] / dbu:.2f}) {cell[3]}"


def write_report(result, path, dbu, touched, kept=None, kept_changed=None):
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
    if kept is not None:
        branch = sum(1 for reason in kept.values() if reason.startswith("driven by"))
        taps = sum(1 for reason in kept.values() if reason.startswith("feeds"))
        lines.append(f"kept clock nets\t{len(kept)}, {branch} of them on the branches and {taps} tree nets "
                     f"that feed them")
        lines.append(f"kept clock nets changed\t{len(kept_changed)}")
        lines += [f"  kept net changed\t{name}\t{kept[name]}\t{how}" for name, how in kept_changed.items()]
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
    parser.add_argument("--keep-clock-tree", metavar="PORT",
                        help="fail on any change to the SRAM and read register branches, the nets that feed them, "
                             "or PORT's tree above its leaves")
    args = parser.parse_args()
    kept = kept_changed = None
    try:
        touched = set(Path(args.touched).read_text().split()) if args.touched else set()
        result = compare(args.start_def, args.eco_def)
        if args.keep_clock_tree:
            kept = kept_clock_set(args.start_def, args.keep_clock_tree)
            kept_changed = kept_changes(args.start_def, args.eco_def, kept)
    except (OSError, ReportError) as error:
        print(f"ECO REPORT FAIL: {error}")
        return 1
    print(write_report(result, args.report, args.dbu, touched, kept, kept_changed), end="")
    if kept_changed:
        print(f"ECO REPORT FAIL: {len(kept_changed)} kept clock nets changed: {' '.join(kept_changed)}")
        return 1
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
