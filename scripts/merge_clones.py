#!/usr/bin/env python3
"""Copy a flat netlist with each register clone merged into its source, for a proof that
pairs registers one to one. A clone is merged only where it is the same kind of flop as its
source and its data, reset, clock and scan enable come from the same nets as the source's,
through buffers at most; its output net is then driven by the source's output. Buffers, delay cells and inverter pairs on the way are looked through."""
import argparse
import csv
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|[\w.$\[\]]+)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
FLOP = re.compile(r"^(sg13g2_sdfrbpq)_\d+$")
OUTPUTS = ("Q", "X", "Y")
TRACED = ("D", "RESET_B", "CLK", "SCE")


class MergeError(Exception):
    pass


def net_name(text):
    return text.strip()


def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
        instances[name] = (cell, pins, match.start(), match.end())
    return instances


def escaped(name):
    # The clone list writes a register as DEF does (brackets escaped), the netlist as an
    # escaped Verilog identifier.
    plain = name.replace("\\[", "[").replace("\\]", "]")
    return plain if re.fullmatch(r"[A-Za-z_][\w$]*", plain) else "\\" + plain


def root(net, drivers, instances):
    """The first net behind buffers and inverters, with the number of inversions."""
    seen = set()
    inversions = 0
    while net in drivers and net not in seen:
        seen.add(net)
        cell, pins = instances[drivers[net]][:2]
        if INVERTER.match(cell):
            inversions += 1
        elif not BUFFER.match(cell):
            break
        net = pins["A"]
    return net, inversions % 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clones", required=True, help="the clone list of placement (source, instance)")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = read_instances(text)
    if not instances:
        sys.exit(f"MERGE CLONES FAIL: no cell instance read from {args.netlist}")
    drivers = {}
    for name, (cell, pins, _, _) in instances.items():
        for pin in OUTPUTS:
            if pin in pins:
                drivers[pins[pin]] = name

    with open(args.clones) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows or "source" not in rows[0] or "instance" not in rows[0]:
        sys.exit(f"MERGE CLONES FAIL: {args.clones} has no source and instance columns")

    cuts = []
    assigns = []
    try:
        for row in rows:
            source, clone = escaped(row["source"]), escaped(row["instance"])
            if source == clone:
                continue
            for name in (source, clone):
                if name not in instances:
                    raise MergeError(f"{name} is not in the netlist")
            source_cell, source_pins = instances[source][:2]
            clone_cell, clone_pins = instances[clone][:2]
            kind = FLOP.match(source_cell)
            if not kind or FLOP.match(clone_cell) is None or FLOP.match(clone_cell).group(1) != kind.group(1):
                raise MergeError(f"{clone} ({clone_cell}) is not the same kind of flop as {source} ({source_cell})")
            for pin in TRACED:
                here = root(clone_pins.get(pin, ""), drivers, instances)
                there = root(source_pins.get(pin, ""), drivers, instances)
                if not here[0] or here != there:
                    raise MergeError(f"{clone} pin {pin} comes from {here[0] or 'nothing'} "
                                     f"({here[1]} inversions), its source's from {there[0] or 'nothing'} "
                                     f"({there[1]} inversions)")
            cuts.append(instances[clone][2:])
            assigns.append(f"  assign {clone_pins['Q']} = {source_pins['Q']} ;\n")
    except MergeError as error:
        sys.exit(f"MERGE CLONES FAIL: {error}")

    end = text.rfind("endmodule")
    pieces = []
    last = 0
    for start, stop in sorted(cuts):
        pieces.append(text[last:start])
        last = stop
    body = "".join(pieces) + text[last:end]
    with open(args.output, "w") as output:
        output.write(body + "".join(assigns) + text[end:])
    print(f"merge clones: {len(assigns)} clones merged into their sources")


if __name__ == "__main__":
    main()
