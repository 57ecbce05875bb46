#!/usr/bin/env python3
"""Failing endpoints of each mode and corner by path class, from the tables of
timing_classes.tcl."""
import argparse
import re
import sys
from collections import defaultdict

MACRO_KINDS = {
    "RM_IHPSG13_1P_512x32_c2_bm_bist": "1P 512x32",
    "RM_IHPSG13_2P_512x32_c2_bm_bist": "2P 512x32",
    "RM_IHPSG13_1P_512x16_c2_bm_bist": "1P 512x16",
}
CLOCK_GATE = "sg13g2_slgcp_1"
RESET_PINS = {"RESET_B"}
COLUMNS = ["check", "slack_ns", "endpoint", "end_cell", "startpoint", "start_cell", "start_arrival_ns",
           "end_arrival_ns"]


def unit(name):
    return name.split(".")[0] if "." in name else "top"


def path_class(row):
    end, start = row["endpoint"], row["startpoint"]
    end_pin = end.rsplit("/", 1)[-1]
    if row["start_cell"] in MACRO_KINDS:
        return f"SRAM read, {MACRO_KINDS[row['start_cell']]}"
    if row["end_cell"] in MACRO_KINDS:
        return f"into SRAM pins, {MACRO_KINDS[row['end_cell']]}"
    if row["end_cell"] == "port" and end.startswith("dac_"):
        return "DAC output"
    if row["start_cell"] == "port" and start.startswith("adc_"):
        return "ADC input"
    if end_pin in RESET_PINS or (row["start_cell"] == "port" and start.startswith("rst_")):
        return "reset recovery" if row["check"] == "late" else "reset removal"
    if row["end_cell"] == CLOCK_GATE:
        return "clock-gate enable"
    if row["end_cell"] == "port" or row["start_cell"] == "port":
        port = end if row["end_cell"] == "port" else start
        return "port " + re.sub(r"[\[_].*", "", port)
    return f"logic, {unit(end.rsplit('/', 1)[0])}"


def read_table(path):
    rows, header = [], None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                if fields != COLUMNS:
                    sys.exit(f"TIMING CLASSES FAIL: {path}: header {fields} is not {COLUMNS}")
                header = fields
                continue
            if len(fields) != len(COLUMNS):
                sys.exit(f"TIMING CLASSES FAIL: {path}:{number}: unparsed line")
            row = dict(zip(COLUMNS, fields))
            try:
                row["slack"] = float(row["slack_ns"])
            except ValueError:
                sys.exit(f"TIMING CLASSES FAIL: {path}:{number}: slack {row['slack_ns']!r}")
            rows.append(row)
    if header is None:
        sys.exit(f"TIMING CLASSES FAIL: {path}: no header")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="MODE_CORNER=TABLE")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = ["mode\tcorner\tcheck\tclass\tcount\tworst_ns\ttns_ns\tclock_at_start_ns"]
    ports = ["mode\tcorner\tcheck\tport\tslack_ns\tendpoint\tstartpoint\tstart_arrival_ns\tend_arrival_ns"]
    seen = set()
    for item in args.tables:
        name, _, path = item.partition("=")
        mode, _, corner = name.partition("_")
        if not (mode and corner and path):
            sys.exit(f"TIMING CLASSES FAIL: argument {item!r} is not MODE_CORNER=TABLE")
        groups = defaultdict(list)
        found = set()
        for row in read_table(path):
            if row["check"] in ("late", "early"):
                groups[(row["check"], path_class(row))].append(row)
            else:
                found.add(row["check"])
                ports.append("\t".join([mode, corner, row["check"].split("_", 1)[0], row["check"].split("_", 1)[1],
                                        row["slack_ns"], row["endpoint"], row["startpoint"], row["start_arrival_ns"],
                                        row["end_arrival_ns"]]))
        needed = {"early_dac_output", "early_adc_input"}
        if mode == "func":
            needed |= {"late_dac_output", "late_adc_input"}
        missing = needed - found
        if missing:
            sys.exit(f"TIMING CLASSES FAIL: {path}: no converter port rows {sorted(missing)}")
        for (check, kind), rows in sorted(groups.items()):
            starts = [float(row["start_arrival_ns"]) for row in rows if row["start_arrival_ns"]]
            clock = f"{min(starts):.3f} to {max(starts):.3f}" if starts else ""
            lines.append(f"{mode}\t{corner}\t{check}\t{kind}\t{len(rows)}\t{min(r['slack'] for r in rows):.3f}\t"
                         f"{sum(r['slack'] for r in rows):.3f}\t{clock}")
        if not groups:
            lines.append(f"{mode}\t{corner}\tall\tnone failing\t0\t\t\t")
        seen.add(name)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n\n" + "\n".join(ports) + "\n")
    print("\n".join(lines))
    print()
    print("\n".join(ports))


if __name__ == "__main__":
    main()
