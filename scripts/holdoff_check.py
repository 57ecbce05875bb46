#!/usr/bin/env python3
"""Judge the hold-off delay d of the final layout against the bound it must stay under."""

import argparse
import re
import sys

FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+\.\d+)$")
NAMES = ("d_clear_ns", "d_request_ns", "counting_flop_spread_ns", "holdoff_d_ns")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("figures", help="the FIGURE lines of the hold-off delay run")
    parser.add_argument("--limit", type=float, required=True, help="largest d in ns")
    arguments = parser.parse_args()
    figures = {}
    try:
        lines = open(arguments.figures).read().splitlines()
    except OSError as error:
        print(f"HOLDOFF DELAY FAIL: {arguments.figures}: {error.strerror}")
        return 1
    for line in lines:
        match = FIGURE.match(line)
        if not match or match.group(1) not in NAMES or match.group(1) in figures:
            print(f"HOLDOFF DELAY FAIL: unparsed line '{line}'")
            return 1
        figures[match.group(1)] = float(match.group(2))
    missing = [name for name in NAMES if name not in figures]
    if missing:
        print(f"HOLDOFF DELAY FAIL: no {', '.join(missing)}")
        return 1
    total = figures["d_clear_ns"] + figures["d_request_ns"] + figures["counting_flop_spread_ns"]
    if abs(total - figures["holdoff_d_ns"]) > 0.0025:
        print(f"HOLDOFF DELAY FAIL: d {figures['holdoff_d_ns']:.3f} ns is not its parts' sum {total:.3f} ns")
        return 1
    d = figures["holdoff_d_ns"]
    verdict = "PASS" if d <= arguments.limit else "FAIL"
    print(f"HOLDOFF DELAY {verdict}: d {d:.3f} ns (d_clear {figures['d_clear_ns']:.3f}, "
          f"d_request {figures['d_request_ns']:.3f}, spread {figures['counting_flop_spread_ns']:.3f}) "
          f"against {arguments.limit:.3f} ns")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
