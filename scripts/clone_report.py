#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

HEADER = ["source", "instance", "loads_before", "loads_after", "x_um", "y_um"]
REGISTER = re.compile(r"^(.*\.)?([A-Za-z_][A-Za-z0-9_]*)(.*)$")
INSTANCE = re.compile(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


class CheckError(Exception):
    pass


# A clone's name is its source's with _clone<N> after the register's identifier, so that
# indices and the cell suffix stay where they were.
def clone_prefix(source):
    scope, identifier, _ = REGISTER.match(source).groups()
    return f"{scope or ''}{identifier}_clone"


def netlist_instances(path):
    names = set()
    for line in Path(path).read_text().splitlines():
        match = INSTANCE.match(line)
        if match:
            names.add(match.group(1).lstrip("\\"))
    return names


def read_clones(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise CheckError(f"{path}: missing header {' '.join(HEADER)}")
    groups = {}
    faults = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
            faults.append(f"line {number}: unparsed: {line}")
            continue
        source, instance, before, after, x, y = fields
        if not before.isdigit() or not after.isdigit():
            faults.append(f"line {number}: {instance}: load count missing or not a count "
                          f"(before '{before}', after '{after}')")
            continue
        try:
            location = (float(x), float(y))
        except ValueError:
            faults.append(f"line {number}: {instance}: unparsed location '{x}', '{y}'")
            continue
        groups.setdefault(source, []).append((number, instance, int(before), int(after), location))
    return groups, faults


def check_group(source, rows):
    faults = []
    own = [row for row in rows if row[1] == source]
    clones = [row for row in rows if row[1] != source]
    if len(own) != 1:
        faults.append(f"{source}: {len(own)} rows of its own, one expected")
        return faults
    _, _, before, after, _ = own[0]
    if not REGISTER.match(source):
        faults.append(f"{source}: not a register name")
        return faults
    if not clones:
        faults.append(f"{source}: listed without a clone")
    numbers = []
    rest = REGISTER.match(source).group(3)
    for number, instance, clone_before, clone_after, _ in clones:
        suffix = re.fullmatch(r"(\d+)" + re.escape(rest), instance[len(clone_prefix(source)):])
        if not instance.startswith(clone_prefix(source)):
            faults.append(f"line {number}: clone {instance} does not start with its source's name")
        elif not suffix:
            faults.append(f"line {number}: clone {instance} should be named {clone_prefix(source)}<N>{rest}")
        else:
            numbers.append(int(suffix.group(1)))
        if clone_before != 0:
            faults.append(f"line {number}: clone {instance} had {clone_before} loads before it existed")
        if clone_after == 0:
            faults.append(f"line {number}: clone {instance} drives no load")
    if sorted(numbers) != list(range(1, len(numbers) + 1)):
        faults.append(f"{source}: clones are numbered {sorted(numbers)}, not from 1 up")
    total = after + sum(row[3] for row in clones)
    if total != before:
        faults.append(f"{source}: {before} loads before, {total} after over the source and its clones")
    return faults


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("clones", type=Path, help="clone list written at placement")
    parser.add_argument("--report", required=True, type=Path, help="reStructuredText table")
    parser.add_argument("--netlist", type=Path, help="final netlist that must hold every listed register")
    args = parser.parse_args()

    try:
        groups, faults = read_clones(args.clones)
    except (CheckError, OSError) as error:
        groups, faults = {}, [str(error)]
    for source, rows in groups.items():
        faults.extend(check_group(source, rows))

    # The list is written at placement; the final netlist must still hold every register.
    if args.netlist:
        try:
            present = netlist_instances(args.netlist)
        except OSError as error:
            present = set()
            faults.append(str(error))
        for rows in groups.values():
            for number, instance, *_ in rows:
                if plain(instance) not in present:
                    faults.append(f"line {number}: {plain(instance)} is not in {args.netlist}")

    table = [".. list-table::", "   :header-rows: 1", "",
             "   * - register", "     - instance", "     - loads before", "     - loads after",
             "     - placed at (um)"]
    for source, rows in groups.items():
        for _, instance, before, after, (x, y) in rows:
            table += [f"   * - ``{plain(source)}``",
                      f"     - {'source' if instance == source else f'``{plain(instance)}``'}",
                      f"     - {before}", f"     - {after}", f"     - {x:.1f}, {y:.1f}"]
    clone_count = sum(len(rows) - 1 for rows in groups.values())
    summary = f"{clone_count} clones of {len(groups)} registers, from {args.clones}"
    if not groups and not faults:
        table = ["No register was cloned."]

    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(table) + "\n")
    print(f"clone list: {summary}")
    for fault in faults:
        print(f"fault: {fault}")
    print("clone list: FAIL" if faults else f"clone list: PASS, table in {args.report}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
