#!/usr/bin/env python3

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

SUPPLY_USES = {"POWER", "GROUND"}
GATE_MODEL = "OXIDE1"
PIN_START = re.compile(r"^\s*PIN\s+(\S+)\s*$")
MACRO_START = re.compile(r"^\s*MACRO\s+(\S+)\s*$")
PORT_START = re.compile(r"^\s*PORT\s*$")
ANTENNA_LINE = re.compile(r"^\s*(ANTENNA[A-Z]+)\s+(.*?)\s*;\s*$")


class CheckError(Exception):
    pass


def number(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise CheckError(f"{where}: '{text}' is not a number") from None


def antenna_figure(arguments, where):
    fields = arguments.split()
    if len(fields) == 1:
        return number(fields[0], where), None
    if len(fields) == 3 and fields[1] == "LAYER":
        return number(fields[0], where), fields[2]
    raise CheckError(f"{where}: unparsed antenna figure '{arguments}'")


# CELL LEFS

class CellPin:
    def __init__(self):
        self.gate = []  # (model, area, layer)
        self.diff = []  # (area, layer)
        self.model = GATE_MODEL


def read_cell_lefs(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        for line_number, line in enumerate(Path(path).read_text().splitlines(), start=1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            where = f"{path}:{line_number}"
            if macro is None:
                match = MACRO_START.match(line)
                if match:
                    macro = match.group(1)
                    masters[macro] = {}
                continue
            if pin is None:
                match = PIN_START.match(line)
                if match:
                    pin_name = match.group(1)
                    pin = CellPin()
                    masters[macro][pin_name] = pin
                elif fields == ["END", macro]:
                    macro = None
                continue
            if fields == ["END", pin_name]:
                pin = None
                continue
            keyword = fields[0]
            if keyword == "ANTENNAMODEL":
                pin.model = fields[1]
            elif keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                match = ANTENNA_LINE.match(line)
                if not match:
                    raise CheckError(f"{where}: unparsed line: {line.strip()}")
                area, layer = antenna_figure(match.group(2), where)
                if keyword == "ANTENNAGATEAREA":
                    pin.gate.append((pin.model, area, layer))
                else:
                    pin.diff.append((area, layer))
        if macro is not None:
            raise CheckError(f"{path}: MACRO {macro} has no END")
    return masters


# DEF

SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS")


def def_sections(path):
    section = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if section is None:
                if fields[0] in SECTIONS:
                    section = fields[0]
                    yield "COUNT", fields
                elif fields[0] in ("DESIGN", "DIEAREA", "UNITS"):
                    yield "HEADER", fields
                continue
            if fields[:2] == ["END", section]:
                yield "END", [section]
                section = None
                continue
            yield section, fields


def statements(tokens, section):
    statement = []
    for token in tokens:
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise CheckError(f"{section}: unterminated statement: {' '.join(statement[:8])}")


class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None
        self.masters = {}
        self.ports = {}
        self.nets = {}


def read_net(statement):
    if statement[0] != "-" or len(statement) < 2:
        raise CheckError(f"NETS: unparsed statement: {' '.join(statement[:8])}")
    name = statement[1]
    connections = []
    position = 2
    while position < len(statement) and statement[position] == "(":
        try:
            end = statement.index(")", position)
        except ValueError:
            raise CheckError(f"net {name}: unclosed connection") from None
        inside = statement[position + 1:end]
        if len(inside) < 2:
            raise CheckError(f"net {name}: unparsed connection ( {' '.join(inside)} )")
        if inside[0] == "*":
            raise CheckError(f"net {name}: a connection to every component ( * {inside[1]} ) is not supported")
        connections.append((inside[0], inside[1]))
        position = end + 1
    return name, connections


def read_def(path):
    layout = Layout()
    buffered = {"COMPONENTS": [], "PINS": []}
    declared = {}
    closed = set()
    net_count = 0
    net_tokens = []
    for section, fields in def_sections(path):
        if section == "COUNT":
            declared[fields[0]] = int(fields[1])
        elif section == "END":
            closed.add(fields[0])
        elif section == "HEADER":
            if fields[0] == "DESIGN":
                layout.design = fields[1]
            elif fields[0] == "UNITS":
                layout.units = int(fields[3])
            else:
                points = [token for token in fields[1:] if token not in ("(", ")", ";")]
                xs = [int(value) for value in points[0::2]]
                ys = [int(value) for value in points[1::2]]
                layout.die = (min(xs), min(ys), max(xs), max(ys))
        elif section == "NETS":
            # Nets are taken one statement at a time, because their routing makes this
            # section far larger than the rest of the file.
            for token in fields:
                if token != ";":
                    net_tokens.append(token)
                elif net_tokens:
                    name, connections = read_net(net_tokens)
                    if name != "MUSTJOIN":
                        layout.nets[name] = connections
                    net_count += 1
                    net_tokens = []
        elif section in buffered:
            buffered[section].extend(fields)
    if net_tokens:
        raise CheckError(f"{path}: unterminated net {' '.join(net_tokens[:4])}")

    component_count = 0
    for statement in statements(buffered["COMPONENTS"], "COMPONENTS"):
        if statement[0] != "-" or len(statement) < 3:
            raise CheckError(f"{path}: unparsed component: {' '.join(statement[:8])}")
        layout.masters[statement[1]] = statement[2]
        component_count += 1

    pin_count = 0
    for statement in statements(buffered["PINS"], "PINS"):
        if statement[0] != "-" or len(statement) < 2:
            raise CheckError(f"{path}: unparsed pin: {' '.join(statement[:8])}")
        port = {"net": None, "direction": None}
        for index, token in enumerate(statement[:-2]):
            if token == "+" and statement[index + 1] == "NET":
                port["net"] = statement[index + 2]
            elif token == "+" and statement[index + 1] == "DIRECTION":
                port["direction"] = statement[index + 2]
        layout.ports[statement[1]] = port
        pin_count += 1

    for item, value in (("DESIGN", layout.design), ("UNITS", layout.units), ("DIEAREA", layout.die)):
        if value is None:
            raise CheckError(f"{path}: no {item} statement")
    for section, count in (("COMPONENTS", component_count), ("PINS", pin_count), ("NETS", net_count)):
        if section not in declared or section not in closed:
            raise CheckError(f"{path}: no complete {section} section")
        if count != declared[section]:
            raise CheckError(f"{path}: {section} declares {declared[section]} entries and holds {count}")
    return layout


# ABSTRACT LEF

class AbstractPin:
    def __init__(self, name, start):
        self.name = name
        self.start = start
        self.port = None
        self.direction = None
        self.use = "SIGNAL"


def read_abstract(lines, design):
    pins = []
    size = None
    macro = None
    pin = None
    found = False
    for index, line in enumerate(lines):
        fields = line.split()
        if not fields:
            continue
        if macro is None:
            match = MACRO_START.match(line)
            if match:
                macro = match.group(1)
                found = found or macro == design
            continue
        if fields == ["END", macro]:
            macro = None
            continue
        if macro != design:
            continue
        if pin is None:
            match = PIN_START.match(line)
            if match:
                pin = AbstractPin(match.group(1), index)
            elif fields[0] == "SIZE":
                size = (number(fields[1], "abstract SIZE"), number(fields[3], "abstract SIZE"))
            continue
        if fields == ["END", pin.name]:
            if pin.port is None:
                raise CheckError(f"abstract pin {pin.name} has no PORT")
            pins.append(pin)
            pin = None
        elif pin.port is None:
            if PORT_START.match(line):
                pin.port = index
            elif fields[0] == "DIRECTION":
                pin.direction = fields[1]
            elif fields[0] == "USE":
                pin.use = fields[1]
    if not found:
        raise CheckError(f"the abstract has no MACRO {design}")
    if pin is not None:
        raise CheckError(f"abstract pin {pin.name} has no END")
    if size is None:
        raise CheckError(f"the abstract MACRO {design} has no SIZE")
    return pins, size


# FIGURES

class PinFigures:
    def __init__(self, pin, direction, net):
        self.pin = pin
        self.direction = direction
        self.net = net
        self.gate = {}
        self.diff = {}
        self.cells = []
        self.diodes = 0
        self.other_ports = []


def add_layered(totals, area, layer):
    totals[layer] = totals.get(layer, Decimal(0)) + area


def pin_figures(pin, layout, masters, diode_masters):
    port = layout.ports.get(pin.name)
    if port is None:
        raise CheckError(f"pin {pin.name}: no port of that name in the DEF")
    if port["net"] is None:
        raise CheckError(f"pin {pin.name}: the DEF port names no net")
    connections = layout.nets.get(port["net"])
    if connections is None:
        raise CheckError(f"pin {pin.name}: net {port['net']} is not found in the DEF's NETS")
    direction = pin.direction or port["direction"]
    if direction is None:
        raise CheckError(f"pin {pin.name}: no direction in the abstract or the DEF")

    figures = PinFigures(pin.name, direction, port["net"])
    for instance, terminal in connections:
        if instance == "PIN":
            if terminal != pin.name:
                figures.other_ports.append(terminal)
            continue
        master = layout.masters.get(instance)
        if master is None:
            raise CheckError(f"pin {pin.name}: instance {instance} on net {port['net']} is not in COMPONENTS")
        if master not in masters:
            raise CheckError(f"pin {pin.name}: master {master} of {instance} on net {port['net']} "
                             f"has no LEF entry")
        cell_pin = masters[master].get(terminal)
        if cell_pin is None:
            raise CheckError(f"pin {pin.name}: master {master} has no pin {terminal} in its LEF")
        if not cell_pin.gate and not cell_pin.diff:
            raise CheckError(f"pin {pin.name}: {master}/{terminal} on net {port['net']} has no antenna "
                             f"figures in its LEF")
        # A cell pin that gives its area on several layers has one gate or one diffusion, so
        # it counts once, with its largest figure.
        for model, area, layer in cell_pin.gate:
            if model != GATE_MODEL:
                raise CheckError(f"pin {pin.name}: {master}/{terminal} gives its gate area under "
                                 f"ANTENNAMODEL {model}, and only {GATE_MODEL} is written")
        if cell_pin.gate:
            add_layered(figures.gate, max(area for _, area, _ in cell_pin.gate), None)
        if cell_pin.diff:
            add_layered(figures.diff, max(area for area, _ in cell_pin.diff), None)
        figures.cells.append(f"{master}/{terminal}")
        if master in diode_masters:
            figures.diodes += 1

    if direction == "INPUT" and not figures.gate:
        raise CheckError(f"pin {pin.name}: input reaches no gate on net {port['net']} (unconnected input)")
    if direction.startswith("OUTPUT") and not figures.diff:
        raise CheckError(f"pin {pin.name}: output has no driver with a diffusion area on net {port['net']}")
    if not figures.gate and not figures.diff:
        raise CheckError(f"pin {pin.name}: net {port['net']} reaches no gate and no diffusion")
    return figures


def layer_suffix(layer):
    return f" LAYER {layer}" if layer else ""


def format_area(area):
    return f"{area:.6f}"


def layered_text(totals):
    return ", ".join(f"{format_area(area)}{' ' + layer if layer else ''}" for layer, area in sorted(
        totals.items(), key=lambda item: item[0] or ""))


# REWRITE
# The abstract writer may already have put antenna lines into a pin. Its partial metal and
# ratio lines describe the block's own wiring and are kept, and its gate and diffusion areas
# are replaced by the figures from the DEF.

def rewrite_pin(lines, pin, figures):
    header = lines[pin.start + 1:pin.port]
    plain = []
    partial = []
    ratios = []
    previous = {"gate": {}, "diff": {}}
    for index, line in enumerate(header, start=pin.start + 2):
        match = ANTENNA_LINE.match(line)
        if not match:
            if line.split() and line.split()[0].startswith("ANTENNA"):
                raise CheckError(f"pin {pin.name}: unparsed abstract line: {line.strip()}")
            plain.append(line)
            continue
        keyword, arguments = match.groups()
        where = f"abstract line {index}"
        if keyword == "ANTENNAMODEL":
            if arguments != GATE_MODEL:
                raise CheckError(f"pin {pin.name}: the abstract gives ANTENNAMODEL {arguments}, "
                                 f"and only {GATE_MODEL} is rewritten")
        elif keyword == "ANTENNAGATEAREA":
            area, layer = antenna_figure(arguments, where)
            add_layered(previous["gate"], area, layer)
        elif keyword == "ANTENNADIFFAREA":
            area, layer = antenna_figure(arguments, where)
            add_layered(previous["diff"], area, layer)
        elif keyword.startswith("ANTENNAPARTIAL"):
            partial.append(line)
        elif keyword.startswith("ANTENNAMAX"):
            ratios.append(line)
        else:
            raise CheckError(f"pin {pin.name}: unknown antenna statement in the abstract: {line.strip()}")

    # Each figure goes on the layer that the abstract gave it, which is also that of its ratio
    # lines, or else on the pin's own layer, where the chip's wire lands.
    port_layer = None
    for line in lines[pin.port + 1:]:
        fields = line.split()
        if fields and fields[0] == "LAYER":
            port_layer = fields[1]
            break
    if port_layer is None:
        raise CheckError(f"pin {pin.name}: its PORT names no layer")
    gate_layer = next(iter(previous["gate"]), None) or port_layer
    diff_layer = next(iter(previous["diff"]), None) or port_layer
    figures.gate = {gate_layer: area for area in figures.gate.values()}
    figures.diff = {diff_layer: area for area in figures.diff.values()}

    indent = re.match(r"^(\s*)", plain[0] if plain else lines[pin.start]).group(1) or "    "
    written = plain + partial
    for layer, area in figures.diff.items():
        written.append(f"{indent}ANTENNADIFFAREA {format_area(area)}{layer_suffix(layer)} ;")
    if figures.gate or ratios:
        written.append(f"{indent}ANTENNAMODEL {GATE_MODEL} ;")
    for layer, area in figures.gate.items():
        written.append(f"{indent}ANTENNAGATEAREA {format_area(area)}{layer_suffix(layer)} ;")
    written.extend(ratios)
    return written, previous


def largest(totals):
    return max(totals.values(), default=Decimal(0))


# REPORT

def differs(figures, previous):
    return ((previous["gate"] and largest(previous["gate"]) != largest(figures.gate))
            or (previous["diff"] and largest(previous["diff"]) != largest(figures.diff)))


def write_report(path, rows, notes):
    text = ["\t".join(["pin", "direction", "net", "gate_area_um2", "diff_area_um2", "abstract_gate_um2",
                       "abstract_diff_um2", "cells"])]
    for figures, previous in rows:
        text.append("\t".join([
            figures.pin,
            figures.direction,
            figures.net,
            layered_text(figures.gate) or "-",
            layered_text(figures.diff) or "none",
            layered_text(previous["gate"]) or "-",
            layered_text(previous["diff"]) or "-",
            " ".join(figures.cells + [f"PIN/{name}" for name in figures.other_ports]),
        ]))
    Path(path).write_text("\n".join(text + [f"# {note}" for note in notes]) + "\n")


def summary(rows):
    notes = []
    for direction in ("INPUT", "OUTPUT", "INOUT"):
        selected = [figures for figures, _ in rows if figures.direction.startswith(direction)]
        if not selected:
            continue
        gates = [largest(figures.gate) for figures in selected if figures.gate]
        diffs = [largest(figures.diff) for figures in selected if figures.diff]
        line = f"{direction.lower()} pins: {len(selected)}"
        if gates:
            line += (f", gate area on {len(gates)} from {format_area(min(gates))} "
                     f"to {format_area(max(gates))} um2")
        if diffs:
            line += (f", diffusion area on {len(diffs)} from {format_area(min(diffs))} "
                     f"to {format_area(max(diffs))} um2")
        notes.append(line)
    without_diff = [figures.pin for figures, _ in rows if not figures.diff]
    notes.append(f"pins with no diffusion on their net and no ANTENNADIFFAREA line: {len(without_diff)}")
    notes.append(f"antenna diodes on port nets: {sum(figures.diodes for figures, _ in rows)}")
    shared = [figures.pin for figures, _ in rows if figures.other_ports]
    if shared:
        notes.append(f"pins whose net also reaches another port: {' '.join(shared)}")
    changed = [figures for figures, previous in rows if differs(figures, previous)]
    notes.append(f"pins whose abstract gave another figure, replaced: {len(changed)}")
    for figures, previous in rows:
        if differs(figures, previous):
            notes.append(f"replaced {figures.pin}: gate {layered_text(previous['gate']) or '-'} by "
                         f"{layered_text(figures.gate) or '-'}, diffusion {layered_text(previous['diff']) or '-'} "
                         f"by {layered_text(figures.diff) or '-'}")
    return notes


def main():
    parser = argparse.ArgumentParser(description="Write the gate and diffusion areas of each signal pin "
                                     "of a block's abstract LEF from its routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, once per file")
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report")
    parser.add_argument("--diode", action="append", default=None,
                        help="master counted as an antenna diode in the report (sg13g2_antennanp)")
    arguments = parser.parse_args()
    diode_masters = set(arguments.diode or ["sg13g2_antennanp"])

    try:
        masters = read_cell_lefs(arguments.lef)
        layout = read_def(arguments.def_file)
        lines = Path(arguments.abstract).read_text().splitlines()
        pins, size = read_abstract(lines, layout.design)

        x0, y0, x1, y1 = layout.die
        die = (Decimal(x1 - x0) / layout.units, Decimal(y1 - y0) / layout.units)
        if die != size:
            raise CheckError(f"the abstract's SIZE {size[0]} BY {size[1]} is not the DEF's die "
                             f"{die[0]} by {die[1]} um")

        rows = []
        replaced = {}
        for pin in pins:
            if pin.use in SUPPLY_USES:
                continue
            figures = pin_figures(pin, layout, masters, diode_masters)
            written, previous = rewrite_pin(lines, pin, figures)
            replaced[pin.start] = (pin.port, written)
            rows.append((figures, previous))
        if not rows:
            raise CheckError("the abstract has no signal pins")
    except (CheckError, OSError) as error:
        # A hand-off LEF from an earlier run must not stand in for this one.
        Path(arguments.output).unlink(missing_ok=True)
        print(f"lef_antenna: FAIL: {error}", file=sys.stderr)
        return 1

    output = []
    index = 0
    while index < len(lines):
        output.append(lines[index])
        if index in replaced:
            port, written = replaced[index]
            output.extend(written)
            index = port
            continue
        index += 1
    Path(arguments.output).write_text("\n".join(output) + "\n")

    notes = summary(rows)
    if arguments.report:
        write_report(arguments.report, rows, notes)
    for note in notes:
        print(note)
    print(f"lef_antenna: {len(rows)} signal pins written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
