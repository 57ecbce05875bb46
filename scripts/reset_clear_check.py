#!/usr/bin/env python3
"""Judge the paths from the reset clears into the SRAM pins and clock-gate enables: no negative slack."""

import argparse
import math
import re
import sys

HEADER = re.compile(r"^# mode func corner (\w+) delay (max|min) end_pins (\d+) async_pins (\d+) driven (\d+)$")
COLUMNS = "slack_ns\tendpoint\tstartpoint\tthrough"
PIN_KIND = re.compile(r"/(?:[AB]_(ADDR|DIN|BM|MEN|WEN|REN|DLY|BIST_\w+?)(?:\[\d+\])?|(GATE|SCE))$")


class CheckError(Exception):
    pass


def read_table(path, delay, corner):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    if len(lines) < 2:
        raise CheckError(f"{path}: no header")
    header = HEADER.match(lines[0])
    if not header:
        raise CheckError(f"{path}: unreadable header '{lines[0]}'")
    if header.group(2) != delay:
        raise CheckError(f"{path}: delay {header.group(2)}, {delay} expected")
    if header.group(1) != corner:
        raise CheckError(f"{path}: corner {header.group(1)}, {corner} expected")
    if lines[1] != COLUMNS:
        raise CheckError(f"{path}: unreadable columns '{lines[1]}'")
    rows = []
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[3]:
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        try:
            slack = float(fields[0])
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed slack '{fields[0]}'")
        if not math.isfinite(slack):
            raise CheckError(f"{path}:{number}: slack '{fields[0]}' is not a number of ns")
        kind = PIN_KIND.search(fields[1])
        if not kind:
            raise CheckError(f"{path}:{number}: '{fields[1]}' is no SRAM input or clock-gate pin")
        if any(row[1] == fields[1] for row in rows):
            raise CheckError(f"{path}:{number}: '{fields[1]}' twice")
        rows.append((slack, fields[1], fields[2], fields[3], kind.group(1) or kind.group(2)))
    if not rows:
        raise CheckError(f"{path}: no pin is reached through a clear or preset")
    return header.group(1), rows


def judge(tables):
    lines = []
    failures = []
    for check, (corner, rows) in tables.items():
        kinds = {}
        for slack, end, start, through, kind in rows:
            worst = kinds.get(kind)
            if worst is None or slack < worst[0]:
                kinds[kind] = (slack, end, start, through)
            if slack < 0:
                failures.append(f"{check} at {corner}: {slack:+.3f} ns at {end} from {start} through {through}")
        sram = sum(1 for row in rows if row[4] not in ("GATE", "SCE"))
        lines.append(f"{check} ({corner}): {sram} SRAM pins and {len(rows) - sram} clock-gate pins reached, "
                     f"worst {min(r[0] for r in rows):+.3f} ns")
        for kind in sorted(kinds):
            slack, end, start, through = kinds[kind]
            lines.append(f"  {kind:8s} {slack:+.3f} ns  {end}  through {through}")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="the slow corner's table (delay max)")
    parser.add_argument("--hold", required=True, help="the fast corner's table (delay min)")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        tables = {"setup": read_table(arguments.setup, "max", "slow"),
                  "hold": read_table(arguments.hold, "min", "fast")}
    except CheckError as error:
        print(f"RESET CLEAR CHECK FAIL: {error}")
        return 1
    setup_ends = {row[1] for row in tables["setup"][1]}
    hold_ends = {row[1] for row in tables["hold"][1]}
    if setup_ends != hold_ends:
        apart = sorted(setup_ends ^ hold_ends)
        print(f"RESET CLEAR CHECK FAIL: {len(apart)} pins are in one table only, first {apart[0]}")
        return 1
    lines, failures = judge(tables)
    verdict = "RESET CLEAR CHECK FAIL" if failures else "RESET CLEAR CHECK PASS"
    text = "\n".join(lines + failures + [verdict]) + "\n"
    with open(arguments.report, "w") as report:
        report.write(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
