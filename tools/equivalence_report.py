#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

VERDICTS = {0: "proven", 1: "different", 2: "undecided", 3: "netlist refused", 4: "job refused", 5: "did not run"}


def bits(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def input_pins(libraries, wanted):
    """Input pins of the wanted cells, bit by bit, from their Liberty files."""
    cells = {}
    for library in libraries:
        text = Path(library).read_text(errors="replace")
        types = {match[0]: (int(match[1]), int(match[2])) for match in re.findall(
            r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+)[^}]*?bit_to\s*:\s*(\d+)", text)}
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for position, (start, cell) in enumerate(starts):
            if cell not in wanted:
                continue
            end = starts[position + 1][0] if position + 1 < len(starts) else len(text)
            pins = []
            for kind, pin, body in re.findall(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", text[start:end]):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body)
                if not direction or direction.group(1) != "input":
                    continue
                bus_type = re.search(r"\bbus_type\s*:\s*\"?(\w+)", body)
                if kind == "bus" and bus_type and bus_type.group(1) in types:
                    pins += bits(pin, *types[bus_type.group(1)])
                else:
                    pins.append(pin)
            cells[cell] = pins
    return cells


def compare_points(reference, top, libraries):
    """Output bits of the top and input pins of the library cells and macros that the RTL
    instantiates, named as the equivalence tool names them."""
    text = Path(reference).read_text(errors="replace")
    module = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"{reference}: no module {top}")
    body = module.group(1)
    points = []
    for high, low, name in re.findall(r"^\s*output\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body, re.M):
        points += bits(name, int(high), int(low)) if high else [name]
    instances = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M)
    cells = input_pins(libraries, {master for master, instance in instances})
    for master, instance in instances:
        points += [f"{instance.lstrip(chr(92))}.{pin}" for pin in cells.get(master, [])]
    return points


def main():
    parser = argparse.ArgumentParser(description="Report of an equivalence run: verdict, what it assumed, "
                                     "and every compare point that it did not prove.")
    parser.add_argument("--result", required=True, help="the JSON report of the run")
    parser.add_argument("--status", type=int, required=True, help="the exit status of the run")
    parser.add_argument("--netlist", required=True, help="the netlist that was checked")
    parser.add_argument("--reference", required=True, help="the reference that the run read")
    parser.add_argument("--against", default="the RTL", help="what the reference was written from, for the title")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[], help="a Liberty file of the run")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    result = {}
    if Path(args.result).is_file():
        result = json.loads(Path(args.result).read_text())
    comparison = result.get("comparison", {})
    resources = result.get("resources", {})

    lines = [f"Equivalence of {args.netlist} against {args.against}", ""]
    lines.append(f"verdict: {result.get('verdict', 'none')} (exit {args.status}, {VERDICTS.get(args.status, 'unknown')})")
    if result.get("why"):
        lines.append(f"reason: {result['why']}")
    if result.get("claim"):
        lines.append(f"claim: {result['claim']}")
    for assumption in result.get("assumes", []):
        lines.append(f"assumes: {assumption}")
    if resources:
        lines.append(f"run time: {resources.get('wall_s', 0):.1f} s on {resources.get('hardware_threads')} threads, "
                     f"{resources.get('peak_rss_mb')} MB")

    try:
        points = compare_points(args.reference, args.top, args.lib)
    except (OSError, ValueError) as error:
        points = []
        lines.append(f"the compare points could not be listed: {error}")
    designs = result.get("designs") or [{}]
    tool_count = designs[0].get("compare_points", {}).get("collected", 0)
    lines.append(f"compare points: {len(points)} in the reference ({tool_count} counted by the run)")
    if points and tool_count and tool_count != len(points):
        lines.append("the list below is taken from the reference and does not match the run's own count")

    differing = {}
    for difference in comparison.get("differences", []):
        differing[difference.get("golden") or difference.get("candidate")] = difference.get("frames")
    if comparison.get("differences_truncated"):
        lines.append("the run reported only its first differences")

    if args.status == 0:
        proven = comparison.get("compare_points_compared", 0)
        lines += [f"proven: {proven}", "not proven: 0", "", "NOT PROVEN", "none"]
    else:
        lines += ["proven: 0", f"not proven: {len(points)}", "", "NOT PROVEN"]
        for point in points:
            state = f"differs (frame {differing[point]})" if point in differing else "not proven"
            lines.append(f"{point}  {state}")
        for point in sorted(set(differing) - set(points)):
            lines.append(f"{point}  differs (frame {differing[point]})")
        if not points and not differing:
            lines.append("no compare point was proven")

    Path(args.report).write_text("\n".join(lines) + "\n")
    if args.status == 0:
        print(f"compare points proven: {comparison.get('compare_points_compared', 0)} of {len(points)}")
    else:
        print(f"compare points not proven: {len(points)}, {len(differing)} of them shown to differ, "
              f"listed in {args.report}")


if __name__ == "__main__":
    sys.exit(main())
