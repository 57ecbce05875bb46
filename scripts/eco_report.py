#!/usr/bin/env python3
"""Compare an ECO's DEF with its start DEF: cells added, removed, moved and resized, and
nets that are new, gone or routed differently."""

import argparse
import re
import sys
from pathlib import Path

FILL = re.compile(r"sg13g2_fill_\d+$")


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
    lines += [f"  net added\t{name}" for name in result["nets_added"]]
    lines.append("nets removed\t" + str(len(result["nets_removed"])))
    lines += [f"  net removed\t{name}" for name in result["nets_removed"]]
    lines.append("nets rerouted\t" + str(len(result["nets_rerouted"])))
    for name in result["nets_rerouted"]:
        how = "touched by the ECO" if name in touched else "moved by the router"
        kind = "\tclock" if name in result["clock_nets"] else ""
        lines.append(f"  net rerouted\t{name}\t{how}{kind}")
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
    print("ECO REPORT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
