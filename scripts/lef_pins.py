#!/usr/bin/env python3

import argparse
import hashlib
import shlex
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

SCRIPT = "scripts/lef_pins.py"
RECORDS = (
    "macro NAME",
    "class CLASS",
    "foreign NAME X Y ORIENT",
    "size WIDTH HEIGHT",
    "origin X Y",
    "pin NAME DIRECTION USE",
    "rect PIN PORT LAYER X1 Y1 X2 Y2",
    "polygon PIN PORT LAYER X1 Y1 X2 Y2 ...",
)

# Statements that carry no geometry. Anything else that the reader does not know stops it,
# so that a shape it cannot read is never left out of the table.
MACRO_IGNORED = {"SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ", "FIXEDMASK"}
PIN_IGNORED = {"SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"}
TOP_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "PROPERTYDEFINITIONS", "SPACING",
              "ARRAY", "BEGINEXT"}


class ReadError(Exception):
    pass


# LEF TOKENS

def lef_tokens(text):
    """Words of a LEF text with their line numbers, without comments. A quoted string is one
    word, quotes included."""
    tokens = []
    for number, line in enumerate(text.splitlines(), start=1):
        index = 0
        while index < len(line):
            char = line[index]
            if char.isspace():
                index += 1
            elif char == "#":
                break
            elif char == '"':
                end = line.find('"', index + 1)
                if end < 0:
                    raise ReadError(f"line {number}: unterminated string")
                tokens.append((number, line[index:end + 1]))
                index = end + 1
            elif char == ";":
                tokens.append((number, ";"))
                index += 1
            else:
                end = index
                while end < len(line) and not line[end].isspace() and line[end] not in ';"':
                    end += 1
                # A '#' inside a word is part of the word.
                tokens.append((number, line[index:end]))
                index = end
    return tokens


class Tokens:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def at_end(self):
        return self.index >= len(self.tokens)

    def line(self):
        return self.tokens[min(self.index, len(self.tokens) - 1)][0] if self.tokens else 0

    def peek(self):
        if self.at_end():
            raise ReadError("the LEF ends inside a statement or block")
        return self.tokens[self.index][1]

    def take(self):
        word = self.peek()
        self.index += 1
        return word

    def statement(self):
        """Words up to the next semicolon, which is consumed."""
        words = []
        while self.peek() != ";":
            words.append(self.take())
        self.index += 1
        return words

    def skip_block(self, name):
        """Everything up to and including 'END name'."""
        while True:
            word = self.take()
            if word == "END" and not self.at_end() and self.peek() == name:
                self.index += 1
                return

    def skip_bare_block(self):
        """Statements up to a bare END, as in OBS and DENSITY."""
        while self.peek() != "END":
            self.statement()
        self.index += 1


# LEF ABSTRACT

def length(text, grid):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise ReadError(f"'{text}' is not a number") from None
    if (value * grid) != (value * grid).to_integral_value():
        raise ReadError(f"{text} um is off the {1 / Decimal(grid)} um database grid")
    return value


def normal_polygon(points):
    """The same outline starting at its lowest-leftmost vertex, counterclockwise."""
    area = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))
    if area < 0:
        points = points[::-1]
    start = points.index(min(points))
    return tuple(points[start:] + points[:start])


def read_port(tokens, grid, pin_name):
    shapes = []
    layer = None
    while True:
        line = tokens.line()
        keyword = tokens.peek()
        if keyword == "END":
            tokens.take()
            return shapes
        words = tokens.statement()
        if keyword == "LAYER" and len(words) >= 2:
            layer = words[1]
        elif keyword == "CLASS":
            pass
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                raise ReadError(f"line {line}: {keyword} before any LAYER in pin {pin_name}")
            values = words[1:]
            if values and values[0] in ("MASK", "ITERATE"):
                raise ReadError(f"line {line}: {keyword} {values[0]} in pin {pin_name} is not read by this script")
            numbers = [length(value, grid) for value in values]
            points = list(zip(numbers[0::2], numbers[1::2]))
            if keyword == "RECT":
                if len(numbers) != 4:
                    raise ReadError(f"line {line}: RECT with {len(numbers)} numbers in pin {pin_name}")
                (x1, y1), (x2, y2) = points
                shapes.append(("rect", layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            else:
                if len(numbers) % 2 or len(points) < 3:
                    raise ReadError(f"line {line}: POLYGON with {len(numbers)} numbers in pin {pin_name}")
                shapes.append(("polygon", layer, tuple(value for point in normal_polygon(points)
                                                        for value in point)))
        else:
            raise ReadError(f"line {line}: '{' '.join(words)}' in a port of pin {pin_name} "
                            "is not read by this script")


def read_pin(tokens, name, grid):
    pin = {"direction": "-", "use": "SIGNAL", "ports": []}
    while True:
        line = tokens.line()
        keyword = tokens.peek()
        if keyword == "END":
            tokens.take()
            closing = tokens.take()
            if closing != name:
                raise ReadError(f"line {line}: END {closing} inside pin {name}")
            break
        if keyword == "PORT":
            tokens.take()
            pin["ports"].append(read_port(tokens, grid, name))
            continue
        words = tokens.statement()
        if keyword == "DIRECTION" and len(words) >= 2:
            pin["direction"] = " ".join(words[1:])
        elif keyword == "USE" and len(words) == 2:
            pin["use"] = words[1]
        elif keyword.startswith("ANTENNA") or keyword in PIN_IGNORED:
            pass
        else:
            raise ReadError(f"line {line}: '{' '.join(words)}' in pin {name} is not read by this script")

    # Ports are numbered in the order of their sorted shapes, so that the writer's order of
    # ports does not count as a change.
    ports = sorted(tuple(sorted(shapes)) for shapes in pin["ports"])
    pin["shapes"] = [(number, *shape) for number, shapes in enumerate(ports, start=1) for shape in shapes]
    del pin["ports"]
    return pin


def read_macro(tokens, name, grid):
    macro = {"name": name, "class": "-", "foreign": None, "size": None, "origin": (Decimal(0), Decimal(0)),
             "pins": {}}
    while True:
        line = tokens.line()
        keyword = tokens.peek()
        if keyword == "END":
            tokens.take()
            closing = tokens.take()
            if closing != name:
                raise ReadError(f"line {line}: END {closing} inside MACRO {name}")
            return macro
        if keyword == "PIN":
            tokens.take()
            pin_name = tokens.take()
            if pin_name in macro["pins"]:
                raise ReadError(f"line {line}: PIN {pin_name} is given twice")
            macro["pins"][pin_name] = read_pin(tokens, pin_name, grid)
            continue
        if keyword in ("OBS", "DENSITY"):
            tokens.take()
            tokens.skip_bare_block()
            continue
        words = tokens.statement()
        if keyword == "CLASS" and len(words) >= 2:
            macro["class"] = " ".join(words[1:])
        elif keyword == "FOREIGN" and len(words) in (2, 4, 5):
            point = [length(value, grid) for value in words[2:4]] or [Decimal(0), Decimal(0)]
            macro["foreign"] = (words[1], *point, words[4] if len(words) > 4 else "N")
        elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["size"] = (length(words[1], grid), length(words[3], grid))
        elif keyword == "ORIGIN" and len(words) == 3:
            macro["origin"] = (length(words[1], grid), length(words[2], grid))
        elif keyword in MACRO_IGNORED:
            pass
        else:
            raise ReadError(f"line {line}: '{' '.join(words)}' in MACRO {name} is not read by this script")


def read_lef(path, macro_name=None):
    """The outline and pins of one macro of a LEF file."""
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise ReadError(f"cannot read {path}: {error}") from None
    tokens = Tokens(lef_tokens(text))
    grid = 100                             # LEF's default DATABASE MICRONS
    macros = {}
    while not tokens.at_end():
        line = tokens.line()
        keyword = tokens.take()
        if keyword == "MACRO":
            name = tokens.take()
            macros[name] = read_macro(tokens, name, grid)
        elif keyword == "UNITS":
            while tokens.peek() != "END":
                words = tokens.statement()
                if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                    if not words[2].isdigit() or int(words[2]) == 0:
                        raise ReadError(f"line {line}: DATABASE MICRONS {words[2]}")
                    grid = int(words[2])
            tokens.take()
            if tokens.take() != "UNITS":
                raise ReadError(f"line {line}: UNITS without END UNITS")
        elif keyword in TOP_BLOCKS:
            tokens.skip_block(tokens.take())
        elif keyword == "END":
            tokens.take()
        else:
            tokens.index -= 1
            tokens.statement()
    if not macros:
        raise ReadError(f"{path} has no MACRO")
    if macro_name is None:
        if len(macros) > 1:
            raise ReadError(f"{path} has {len(macros)} macros, name one: {', '.join(sorted(macros))}")
        macro_name = next(iter(macros))
    if macro_name not in macros:
        raise ReadError(f"{path} has no MACRO {macro_name}")
    macro = macros[macro_name]
    if macro["size"] is None:
        raise ReadError(f"MACRO {macro_name} has no SIZE")
    if not macro["pins"]:
        raise ReadError(f"MACRO {macro_name} has no pins")
    macro["decimals"] = decimals(grid)
    return macro


def decimals(grid):
    for places in range(10):
        if 10 ** places % grid == 0:
            return places
    raise ReadError(f"DATABASE MICRONS {grid} gives no decimal grid")


# TABLE

def rows(macro):
    places = macro["decimals"]
    number = lambda value: f"{value:.{places}f}"
    table = [["macro", macro["name"]], ["class", macro["class"]]]
    if macro["foreign"]:
        name, x, y, orient = macro["foreign"]
        table.append(["foreign", name, number(x), number(y), orient])
    table.append(["size", *map(number, macro["size"])])
    table.append(["origin", *map(number, macro["origin"])])
    for name in sorted(macro["pins"]):
        pin = macro["pins"][name]
        table.append(["pin", name, pin["direction"], pin["use"]])
        for port, kind, layer, values in pin["shapes"]:
            table.append([kind, name, str(port), layer, *map(number, values)])
    return table


def write_table(macro, path, lef, source, rebuild, command):
    data = Path(lef).read_bytes()
    header = [
        f"# Pins and outline of MACRO {macro['name']}, generated by {SCRIPT} from {source or lef}.",
        f"# LEF read: {lef}, {len(data)} bytes, sha256 {hashlib.sha256(data).hexdigest()}.",
    ]
    if rebuild:
        header += [f"# Regenerate: {rebuild}, then from the current checkout", f"#   {command}"]
    else:
        header += [f"# Regenerate: {command}"]
    header += ["# Lengths in um. No antenna figures and no obstructions.", "# Records (tab-separated):"]
    header += [f"#   {record}" for record in RECORDS]
    lines = header + ["\t".join(row) for row in rows(macro)]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def read_table(path):
    """Records of a table as the writer makes them, numbers as Decimals."""
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise ReadError(f"cannot read the reference {path}: {error}") from None
    macro = {"name": None, "class": "-", "foreign": None, "size": None, "origin": None, "pins": {}}
    fields = {"macro": 2, "class": 2, "foreign": 5, "size": 3, "origin": 3, "pin": 4, "rect": 8}
    for number, line in enumerate(text.splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        cells = line.split("\t")
        kind = cells[0]
        try:
            polygon_fields = len(cells) >= 10 and len(cells) % 2 == 0
            if kind in fields and len(cells) != fields[kind] or kind == "polygon" and not polygon_fields:
                raise ReadError(f"{len(cells)} fields")
            if kind == "macro":
                macro["name"] = cells[1]
            elif kind == "class":
                macro["class"] = cells[1]
            elif kind == "foreign":
                macro["foreign"] = (cells[1], Decimal(cells[2]), Decimal(cells[3]), cells[4])
            elif kind in ("size", "origin"):
                macro[kind] = (Decimal(cells[1]), Decimal(cells[2]))
            elif kind == "pin":
                macro["pins"][cells[1]] = {"direction": cells[2], "use": cells[3], "shapes": []}
            elif kind in ("rect", "polygon"):
                pin = macro["pins"].get(cells[1])
                if pin is None:
                    raise ReadError(f"shape of pin {cells[1]} before its pin record")
                pin["shapes"].append((int(cells[2]), kind, cells[3], tuple(Decimal(cell) for cell in cells[4:])))
            else:
                raise ReadError(f"unknown record '{kind}'")
        except (ReadError, InvalidOperation, ValueError) as error:
            raise ReadError(f"{path} line {number}: {error}") from None
    if macro["name"] is None or macro["size"] is None or macro["origin"] is None:
        raise ReadError(f"{path} has no macro, size or origin record")
    if not macro["pins"]:
        raise ReadError(f"{path} holds no pins")
    return macro


# COMPARISON

def um(value, sign=""):
    return f"{value:{sign}.3f}" if value == round(value, 3) else f"{value:{sign}f}"


def record_text(value):
    if not isinstance(value, tuple):
        return str(value)
    return " ".join(um(item) if isinstance(item, Decimal) else str(item) for item in value)


def shown(shape):
    port, kind, layer, values = shape
    return f"{kind} {layer} " + " ".join(map(um, values)) + (f" (port {port})" if port > 1 else "")


def shape_change(old, new):
    """A shape of the same kind, layer and size as another, named by its shift."""
    if old[:3] != new[:3] or len(old[3]) != len(new[3]):
        return None
    dx, dy = new[3][0] - old[3][0], new[3][1] - old[3][1]
    moved = tuple(value + (dx if index % 2 == 0 else dy) for index, value in enumerate(old[3]))
    if moved != new[3]:
        return None
    return f"{old[2]} {old[1]} moved by ({um(dx, '+')}, {um(dy, '+')}) um, from {shown(old)}"


def compare(reference, macro):
    outline = []
    for key in ("name", "class", "foreign", "size", "origin"):
        if reference[key] != macro[key]:
            outline.append(f"{key}: {record_text(macro[key])}, the reference has {record_text(reference[key])}")

    pins = []
    for name in sorted(set(reference["pins"]) - set(macro["pins"])):
        pins.append(f"{name}: missing, the reference has it")
    for name in sorted(set(macro["pins"]) - set(reference["pins"])):
        pins.append(f"{name}: extra, not in the reference")
    changed = set()
    for name in sorted(set(reference["pins"]) & set(macro["pins"])):
        old, new = reference["pins"][name], macro["pins"][name]
        for key in ("direction", "use"):
            if old[key] != new[key]:
                pins.append(f"{name}: {key} {new[key]}, the reference has {old[key]}")
                changed.add(name)
        lost = sorted(set(old["shapes"]) - set(new["shapes"]))
        gained = sorted(set(new["shapes"]) - set(old["shapes"]))
        if lost or gained:
            changed.add(name)
        if len(lost) == 1 and len(gained) == 1 and shape_change(lost[0], gained[0]):
            pins.append(f"{name}: {shape_change(lost[0], gained[0])}")
            continue
        pins.extend(f"{name}: {shown(shape)} missing" for shape in lost)
        pins.extend(f"{name}: {shown(shape)} extra" for shape in gained)
    return outline, pins, changed


def outline_figure(macro):
    width, height = macro["size"]
    x, y = macro["origin"]
    return f"MACRO {macro['name']}, SIZE {um(width)} BY {um(height)}, ORIGIN {um(x)} {um(y)}"


EXACT_SCOPE = [
    "Compared with the reference, exactly:",
    "  the macro name, class, FOREIGN, SIZE and ORIGIN",
    "  every pin's name, direction and use",
    "  every shape of every pin, supply pins included",
    "Not compared: antenna figures and obstructions",
]


def compare_exact(reference, macro, lines, results):
    outline, pins, changed = compare(reference, macro)
    missing = len(set(reference["pins"]) - set(macro["pins"]))
    extra = len(set(macro["pins"]) - set(reference["pins"]))
    for title, faults in (("Outline differences", outline), ("Pin differences", pins)):
        if faults:
            lines.append(f"{title}:")
            lines += [f"  {fault}" for fault in faults]
            lines.append("")
    results.append(("outline", not outline, outline_figure(macro)
                    + (", as in the reference" if not outline else f", the reference has {outline_figure(reference)}")))
    results.append(("pins", not pins, f"{len(reference['pins'])} in the reference: {missing} missing, "
                    f"{extra} extra, {len(changed)} changed"))


# NEW OUTLINE
# The outline may change, and with it every position. What must stay is the pin set, the
# die edge of each signal pin, the order of the signal pins along each edge, and the layer
# and size of their shapes. Supply pins follow the new grid, so their shapes are only counted.

SUPPLY_USES = ("POWER", "GROUND")
SIDES = ("west", "north", "east", "south")

ORDER_SCOPE = [
    "Compared with the reference, for a new outline:",
    "  the macro name, class and FOREIGN",
    "  every pin's name, direction and use",
    "  the die edge of each signal pin, from its shapes on the edge of each file's own outline",
    "  the order of the signal pins along each edge, by the middle of their shapes on the edge",
    "  the layers and sizes of each signal pin's shapes",
    "Not compared:",
    "  SIZE and ORIGIN, which are shown below",
    "  the positions of the signal pins along their edge, shown below as spans per edge",
    "  the shapes of the supply pins, which are only counted",
    "  antenna figures and obstructions",
]


def bounds(values):
    xs, ys = values[0::2], values[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def die_box(macro):
    width, height = macro["size"]
    x, y = macro["origin"]
    return -x, -y, width - x, height - y


def edge_place(pin, box):
    """The die edge that a pin's shapes touch and the middle of their span along it, or None
    and the reason why the edge cannot be decided."""
    if not pin["shapes"]:
        return None, "no shapes"
    west, south, east, north = box
    spans = {}
    for shape in pin["shapes"]:
        left, bottom, right, top = bounds(shape[3])
        if left < west or bottom < south or right > east or top > north:
            return None, f"{shown(shape)} reaches outside the outline"
        touched = {"west": left == west, "east": right == east, "south": bottom == south, "north": top == north}
        for side, touches in touched.items():
            if touches:
                span = (bottom, top) if side in ("west", "east") else (left, right)
                spans.setdefault(side, []).append(span)
    if not spans:
        return None, "no shape touches the die edge"
    if len(spans) > 1:
        return None, "shapes touch the " + " and ".join(side for side in SIDES if side in spans) + " edges"
    side, ranges = next(iter(spans.items()))
    low = min(low for low, _ in ranges)
    high = max(high for _, high in ranges)
    return side, (low + high) / 2


def pin_form(pin):
    """A pin's shapes taken to the lower left corner of their extent."""
    if not pin["shapes"]:
        return ()
    corners = [bounds(shape[3]) for shape in pin["shapes"]]
    left = min(corner[0] for corner in corners)
    bottom = min(corner[1] for corner in corners)
    return tuple(sorted((port, kind, layer, tuple(value - (bottom if index % 2 else left)
                                                  for index, value in enumerate(values)))
                        for port, kind, layer, values in pin["shapes"]))


def form_text(form):
    parts = []
    for port, kind, layer, values in form:
        left, bottom, right, top = bounds(values)
        part = f"{layer} {kind} {um(right - left)} x {um(top - bottom)}"
        if kind == "polygon":
            part += f" ({len(values) // 2} vertices)"
        parts.append(part + (f" (port {port})" if port > 1 else ""))
    return ", ".join(parts) or "no shapes"


def edge_places(macro, names):
    """Edge and position of each named pin, and the reasons for those that have none."""
    box = die_box(macro)
    places, undecided = {}, {}
    for name in names:
        side, where = edge_place(macro["pins"][name], box)
        if side is None:
            undecided[name] = where
        else:
            places[name] = (side, where)
    return places, undecided


def edge_ties(places, side):
    """Groups of pins that share one position on an edge."""
    at = {}
    for name, (edge, where) in places.items():
        if edge == side:
            at.setdefault(where, []).append(name)
    return [(where, sorted(names)) for where, names in sorted(at.items()) if len(names) > 1]


def span_text(places, side):
    positions = [where for edge, where in places.values() if edge == side]
    if not positions:
        return "none"
    return f"{len(positions)} from {um(min(positions))} to {um(max(positions))}"


def outline_text(macro):
    width, height = macro["size"]
    x, y = macro["origin"]
    return f"SIZE {um(width)} BY {um(height)}, ORIGIN {um(x)} {um(y)}"


def compare_order(reference, macro, lines, results):
    # Outline
    identity = []
    for key in ("name", "class", "foreign"):
        if reference[key] != macro[key]:
            identity.append(f"{key}: {record_text(macro[key])}, the reference has {record_text(reference[key])}")

    # Pin set
    pin_faults = []
    common = sorted(set(reference["pins"]) & set(macro["pins"]))
    missing = sorted(set(reference["pins"]) - set(macro["pins"]))
    extra = sorted(set(macro["pins"]) - set(reference["pins"]))
    pin_faults += [f"{name}: missing, the reference has it" for name in missing]
    pin_faults += [f"{name}: extra, not in the reference" for name in extra]
    changed = set()
    for name in common:
        for key in ("direction", "use"):
            old, new = reference["pins"][name][key], macro["pins"][name][key]
            if old != new:
                pin_faults.append(f"{name}: {key} {new}, the reference has {old}")
                changed.add(name)

    is_supply = lambda pin: pin["use"] in SUPPLY_USES
    supplies = sorted(name for name in common if is_supply(reference["pins"][name]) or is_supply(macro["pins"][name]))
    signals = [name for name in common if name not in supplies]

    # Edges
    reference_places, reference_undecided = edge_places(reference, signals)
    view_places, view_undecided = edge_places(macro, signals)
    side_faults = [f"{name}: edge not decided in the reference, {why}" for name, why in reference_undecided.items()]
    side_faults += [f"{name}: edge not decided in the view, {why}" for name, why in view_undecided.items()]
    other_edge = 0
    for name in signals:
        if name in reference_places and name in view_places:
            old, new = reference_places[name][0], view_places[name][0]
            if old != new:
                side_faults.append(f"{name}: {new} edge, the reference has it on the {old} edge")
                other_edge += 1

    # Order along each edge
    order_faults = []
    tie_count = out_of_order = 0
    same_edge = [name for name in signals if name in reference_places and name in view_places
                 and reference_places[name][0] == view_places[name][0]]
    for side in SIDES:
        ties = [("reference", where, names) for where, names in edge_ties(reference_places, side)]
        ties += [("view", where, names) for where, names in edge_ties(view_places, side)]
        for source, where, names in ties:
            order_faults.append(f"{side} edge: {', '.join(names)} share position {um(where)} in the {source}, "
                                "so their order is not decided")
        tie_count += len(ties)
        if ties:
            continue
        names = [name for name in same_edge if reference_places[name][0] == side]
        old = sorted(names, key=lambda name: reference_places[name][1])
        new = sorted(names, key=lambda name: view_places[name][1])
        for index, (expected, found) in enumerate(zip(old, new), start=1):
            if expected != found:
                order_faults.append(f"{side} edge, place {index} of {len(names)}: {found}, "
                                    f"the reference has {expected}")
                out_of_order += 1

    # Layers and sizes
    shape_faults = []
    moved = set()
    for name in signals:
        old, new = reference["pins"][name], macro["pins"][name]
        if pin_form(old) != pin_form(new):
            old_text, new_text = form_text(pin_form(old)), form_text(pin_form(new))
            if old_text == new_text:
                new_text += ", placed differently within the pin"
            shape_faults.append(f"{name}: {new_text}, the reference has {old_text}")
        elif sorted(old["shapes"]) != sorted(new["shapes"]):
            moved.add(name)

    # Edge table
    lines.append("Signal pins by edge, at the middle of their shapes on the edge (um):")
    lines.append(f"  {'edge':<6} {'reference':<28} {'view':<28} {'moved':>5}")
    for side in SIDES:
        moved_here = sum(1 for name in moved if name in view_places and view_places[name][0] == side)
        lines.append(f"  {side:<6} {span_text(reference_places, side):<28} {span_text(view_places, side):<28} "
                     f"{moved_here:>5}")
    lines.append("")
    supply_shapes = lambda table: sum(len(table["pins"][name]["shapes"]) for name in supplies)
    bare = [name for name in supplies if not macro["pins"][name]["shapes"]]
    lines.append(f"Supply pins ({', '.join(supplies) or 'none'}): {supply_shapes(macro)} shapes in the view, "
                 f"{supply_shapes(reference)} in the reference. Their geometry is not compared.")
    lines.append("")

    for title, faults in (("Outline differences", identity), ("Pin differences", pin_faults),
                          ("Edge differences", side_faults), ("Order differences", order_faults),
                          ("Shape differences", shape_faults)):
        if faults:
            lines.append(f"{title}:")
            lines += [f"  {fault}" for fault in faults]
            lines.append("")

    if not signals:
        results.append(("signal pins", False, "none in common with the reference, nothing to compare"))
    results.append(("outline", not identity, f"MACRO {macro['name']}, {outline_text(macro)}, "
                    f"the reference has {outline_text(reference)}"))
    results.append(("pins", not pin_faults, f"{len(reference['pins'])} in the reference: {len(missing)} missing, "
                    f"{len(extra)} extra, {len(changed)} changed"))
    results.append(("pin edges", not side_faults, f"{len(signals)} signal pins: {other_edge} on another edge, "
                    f"{len(reference_undecided)} undecided in the reference, {len(view_undecided)} in the view"))
    results.append(("pin order", not order_faults, f"{len(same_edge)} signal pins on their edge: "
                    f"{out_of_order} places differ, {tie_count} ties"))
    results.append(("pin shapes", not shape_faults, f"{len(signals)} signal pins: {len(shape_faults)} with "
                    f"another layer or size, {len(moved)} moved"))
    results.append(("supply pins", not bare, f"{len(supplies)} in both, {supply_shapes(macro)} shapes in the view, "
                    f"{supply_shapes(reference)} in the reference, geometry not compared"
                    + (f", {', '.join(bare)} without shapes" if bare else "")))


def compare_command(args):
    scope = ORDER_SCOPE if args.keep == "order" else EXACT_SCOPE
    lines = [f"LEF: {args.lef}", f"reference: {args.reference}", ""] + scope + [""]
    results = []
    try:
        reference = read_table(args.reference)
        macro = read_lef(args.lef, args.macro or reference["name"])
    except ReadError as error:
        results.append(("lef read", False, f"could not be compared: {error}"))
    except Exception as error:
        results.append(("lef read", False, f"the reader stopped: {error!r}"))
    else:
        shapes = sum(len(pin["shapes"]) for pin in macro["pins"].values())
        results.append(("lef read", True, f"MACRO {macro['name']}, {len(macro['pins'])} pins, {shapes} shapes"))
        try:
            (compare_order if args.keep == "order" else compare_exact)(reference, macro, lines, results)
        except Exception as error:
            results.append(("comparison", False, f"stopped: {error!r}"))
    lines += [f"{'PASS' if passed else 'FAIL'} {item:<14} {figure}" for item, passed, figure in results]
    text = "\n".join(lines) + "\n"
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text)
    print(text, end="")
    return 0 if all(passed for _, passed, _ in results) else 1


def write_command(args):
    command = shlex.join(["python3", SCRIPT, *sys.argv[1:]])
    try:
        macro = read_lef(args.lef, args.macro)
        write_table(macro, args.output, args.lef, args.source, args.rebuild, command)
    except ReadError as error:
        print(f"lef_pins: {error}", file=sys.stderr)
        return 1
    shapes = sum(len(pin["shapes"]) for pin in macro["pins"].values())
    print(f"{args.output}: MACRO {macro['name']}, {len(macro['pins'])} pins, {shapes} shapes")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the pin table of a LEF")
    write.add_argument("lef", type=Path)
    write.add_argument("--output", required=True, type=Path)
    write.add_argument("--macro")
    write.add_argument("--source", help="what the LEF is, for the table's header")
    write.add_argument("--rebuild", help="the command that rebuilds the LEF, for the table's header")
    check = commands.add_parser("compare", help="compare a LEF with a pin table")
    check.add_argument("lef", type=Path)
    check.add_argument("--reference", required=True, type=Path)
    check.add_argument("--macro")
    check.add_argument("--report", type=Path)
    check.add_argument("--keep", choices=("exact", "order"), default="exact",
                       help="exact: the outline and every pin shape; order: for a new outline, each signal "
                            "pin's edge, the order along each edge, and the layer and size of its shapes")
    args = parser.parse_args()
    return write_command(args) if args.command == "write" else compare_command(args)


if __name__ == "__main__":
    sys.exit(main())
