#!/usr/bin/env python3
"""Find the nets of a routed netlist that carry given functions of its registers."""

import argparse
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
LIB_CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", re.M)
LIB_PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", re.M)
EXHAUSTIVE_LEAVES = 20
SAMPLES = 1 << 13


class QueryError(Exception):
    pass


def plain(name):
    return name.strip().replace("\\", "")


# LIBERTY
def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise QueryError("unbalanced braces in the Liberty file")


def read_liberty(path):
    """Direction and function of every pin of every cell."""
    text = Path(path).read_text()
    cells = {}
    for match in LIB_CELL.finditer(text):
        end = block_end(text, text.index("{", match.end()))
        body = text[match.end():end]
        pins = {}
        for pin in LIB_PIN.finditer(body):
            pin_end = block_end(body, body.index("{", pin.end()))
            pin_body = body[pin.end():pin_end]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
        sequential = re.search(r"^\s*(ff|latch|statetable|clock_gating_integrated_cell|memory)\b", body, re.M)
        cells[match.group(1)] = {"pins": pins, "sequential": bool(sequential)}
    if not cells:
        raise QueryError(f"{path}: no cell read")
    return cells


# Liberty function: ! and ' invert, * & and juxtaposition are AND, ^ is XOR, + | are OR.
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!'*&^+|()01]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise QueryError(f"unparsed function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            raise QueryError(f"unparsed function '{text}'")
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = alternative()
            if take() != ")":
                raise QueryError(f"unparsed function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise QueryError(f"unparsed function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("*", "&") or (peek() and (peek() in ("!", "(") or re.match(r"[A-Za-z_01]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def alternative():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = alternative()
    if position != len(tokens):
        raise QueryError(f"unparsed function '{text}'")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    left, right = evaluate(tree[1], values, mask), evaluate(tree[2], values, mask)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


# NETLIST
class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.sinks = defaultdict(list)
        text = Path(path).read_text()
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            if master not in cells:
                if master.startswith("sg13g2_"):
                    raise QueryError(f"{plain(name)}: cell {master} is not in the Liberty file")
                continue
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(body) if net.strip()}
            self.instances[plain(name)] = (master, pins)
            for pin, net in pins.items():
                direction = cells[master]["pins"].get(pin, ("", None))[0]
                if direction == "output":
                    self.driver[net] = (plain(name), pin)
                elif direction == "input":
                    self.sinks[net].append((plain(name), pin))
        if not self.instances:
            raise QueryError(f"{path}: no cell instance read")
        self.trees = {}

    def logic(self, net):
        """The driving cell's function tree and input nets, or None for a leaf."""
        if net not in self.driver:
            return None
        name, pin = self.driver[net]
        master, pins = self.instances[name]
        cell = self.cells[master]
        function = cell["pins"][pin][1]
        if cell["sequential"] or function is None:
            return None
        key = (master, pin)
        if key not in self.trees:
            self.trees[key] = parse_function(function)
        return self.trees[key], pins

    def cone(self, net):
        """Every net behind a net, and the leaves among them."""
        seen, leaves, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            logic = self.logic(current)
            if logic is None:
                leaves.add(current)
                continue
            tree, pins = logic
            stack.extend(pins[pin] for pin in pins_of(tree) if pin in pins)
        return seen, leaves

    def value(self, net, leaf_values, mask, memo):
        if net in memo:
            return memo[net]
        logic = self.logic(net)
        if logic is None:
            if net not in leaf_values:
                raise QueryError(f"net {net} has no value")
            result = leaf_values[net]
        else:
            tree, pins = logic
            inputs = {pin: self.value(pins[pin], leaf_values, mask, memo) for pin in pins_of(tree)}
            result = evaluate(tree, inputs, mask)
        memo[net] = result
        return result

    def register_pin(self, register, pin):
        found = [name for name, (master, pins) in self.instances.items()
                 if self.cells[master]["sequential"] and name.startswith(register + "$") and pin in pins]
        if len(found) != 1:
            raise QueryError(f"{len(found)} registers match {register}, where one must")
        return self.instances[found[0]][1][pin]

    def registers(self, pattern):
        regex = re.compile(pattern)
        return [name for name, (master, pins) in self.instances.items()
                if self.cells[master]["sequential"] and regex.fullmatch(name.split("$")[0])]


def pins_of(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(pins_of(branch) for branch in tree[1:]))


# TAPS
# Each tap is a function of register outputs, looked for in the cone of some register
# pins. The leaves are register outputs as the netlist names them.
def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


ADDRESS = bus("u_register_bank.exec_address", 12)
WRITE = "u_register_bank.exec_write"
BUSY = "u_register_bank.busy"
REQUEST = "u_register_bank.u_request_sync.settled"
ENGINE_BUSY = "u_corrector.engine_busy"
COMMAND_BITS = ["u_register_bank.exec_wdata[3]", "u_register_bank.exec_wdata[4]"]
DRIVE = bus("u_corrector.drive_read_data", 24)
DELTA = bus("u_corrector.stage3_delta", 24)


def word(bits, values):
    return [values[bit] for bit in bits]


def address_is(values, mask, address):
    result = mask
    for bit, value in enumerate(word(ADDRESS, values)):
        result &= value if (address >> bit) & 1 else ~value & mask
    return result


# A transfer executes while it is held, unless it needs the memories or the pass engine
# while a pass runs.
def register_read(values, mask):
    address = word(ADDRESS, values)
    memory = ~address[11] & (address[10] | address[9]) & mask
    engine_command = address_is(values, mask, 2) & values[WRITE] & (values[COMMAND_BITS[0]] | values[COMMAND_BITS[1]])
    execute = values[BUSY] & values[REQUEST] & (~(memory | engine_command) | ~values[ENGINE_BUSY]) & mask
    return execute & ~values[WRITE] & ~memory & mask


def signed_overflow(values, mask, samples):
    drive, delta = word(DRIVE, values), word(DELTA, values)
    result = 0
    for sample in range(samples):
        first = sum(((drive[bit] >> sample) & 1) << bit for bit in range(24))
        second = sum(((delta[bit] >> sample) & 1) << bit for bit in range(24))
        total = first - ((first >> 23) << 24) + second - ((second >> 23) << 24)
        if not -(1 << 23) <= total < (1 << 23):
            result |= 1 << sample
    return result


# Random sums rarely depend on a long carry, so half of the overflow's patterns are sums
# within one of a limit, where every carry decides the result.
def boundary_patterns(leaves, samples, seed):
    generator = random.Random(seed)
    values = {leaf: 0 for leaf in leaves}
    for sample in range(samples):
        first = generator.randrange(-(1 << 23), 1 << 23)
        if sample % 2:
            second = generator.randrange(-(1 << 23), 1 << 23)
        else:
            limit = generator.choice([(1 << 23) - 1, -(1 << 23)]) + generator.choice([-1, 0, 1])
            second = limit - first
            if not -(1 << 23) <= second < (1 << 23):
                second = generator.randrange(-(1 << 23), 1 << 23)
        for bit in range(24):
            values[DRIVE[bit]] |= ((first >> bit) & 1) << sample
            values[DELTA[bit]] |= ((second >> bit) & 1) << sample
    return values, (1 << samples) - 1, samples


TAPS = [
    {"tap": "clip", "scope": [r"u_corrector\.stage4_drive\[\d+\]"], "leaves": DRIVE + DELTA,
     "function": lambda values, mask, samples: signed_overflow(values, mask, samples),
     "patterns": boundary_patterns, "about": "saturation select of the drive sum"},
    {"tap": "pass_write", "scope": [r"u_corrector\.stage4_write"],
     "leaves": ["u_corrector.stage3_output", "u_corrector.pass_publish"],
     "function": lambda values, mask, samples:
         values["u_corrector.stage3_output"] & ~values["u_corrector.pass_publish"] & mask,
     "about": "write strobe of an update pass, one cycle ahead"},
    {"tap": "status_clear", "scope": [r"u_register_bank\.overrun_sticky"],
     "leaves": ADDRESS + [WRITE, BUSY, REQUEST, ENGINE_BUSY] + COMMAND_BITS,
     "function": lambda values, mask, samples:
         values[BUSY] & values[REQUEST] & values[WRITE] & address_is(values, mask, 3),
     "about": "register write to STATUS"},
    {"tap": "register_read", "scope": [r"u_register_bank\.read_data\[\d+\]"],
     "leaves": ADDRESS + [WRITE, BUSY, REQUEST, ENGINE_BUSY, COMMAND_BITS[0], COMMAND_BITS[1]],
     "function": lambda values, mask, samples: register_read(values, mask),
     "about": "execution of a read of a register that is not in a memory"},
    {"tap": "status_address", "scope": [r"u_register_bank\.read_data\[\d+\]"], "leaves": ADDRESS,
     "function": lambda values, mask, samples: address_is(values, mask, 3),
     "about": "transfer address is STATUS"},
    {"tap": "id_address", "scope": [r"u_register_bank\.read_data\[\d+\]"], "leaves": ADDRESS,
     "function": lambda values, mask, samples: address_is(values, mask, 0),
     "about": "transfer address is ID"},
]

PIN_TAPS = [
    {"tap": f"read_data_{bit}", "register": f"u_register_bank.read_data[{bit}]", "pin": "D",
     "about": f"next value of read_data[{bit}]"} for bit in (8, 9, 10)
]


def leaf_patterns(leaves, exhaustive, samples, seed):
    """Values of each leaf over every pattern, or over random ones."""
    if exhaustive:
        count = 1 << len(leaves)
        values = {}
        for index, leaf in enumerate(leaves):
            pattern, length = ((1 << (1 << index)) - 1) << (1 << index), 1 << (index + 1)
            while length < count:
                pattern |= pattern << length
                length *= 2
            values[leaf] = pattern
        return values, (1 << count) - 1, count
    generator = random.Random(seed)
    mask = (1 << samples) - 1
    return {leaf: generator.getrandbits(samples) for leaf in leaves}, mask, samples


def find_tap(netlist, spec, seed):
    scope_nets = set()
    for pattern in spec["scope"]:
        registers = netlist.registers(pattern)
        if not registers:
            raise QueryError(f"tap {spec['tap']}: no register matches {pattern}")
        for register in registers:
            scope_nets |= netlist.cone(netlist.instances[register][1]["D"])[0]
    declared = set(spec["leaves"])
    missing = [leaf for leaf in spec["leaves"] if leaf not in netlist.driver]
    if missing:
        raise QueryError(f"tap {spec['tap']}: no register drives {', '.join(missing)}")
    candidates = []
    for net in sorted(scope_nets):
        nets, leaves = netlist.cone(net)
        if netlist.logic(net) is None or not leaves <= declared:
            continue
        candidates.append((net, sorted(leaves)))
    exhaustive = len(declared) <= EXHAUSTIVE_LEAVES
    if "patterns" in spec:
        values, mask, samples = spec["patterns"](spec["leaves"], SAMPLES, seed)
    else:
        values, mask, samples = leaf_patterns(spec["leaves"], exhaustive, SAMPLES, seed)
    target = spec["function"](values, mask, samples)
    if target in (0, mask):
        raise QueryError(f"tap {spec['tap']}: the patterns never change the function")
    memo = {}
    found = []
    for net, leaves in candidates:
        value = netlist.value(net, values, mask, memo)
        if value == target:
            found.append((net, "true"))
        elif value == (~target & mask):
            found.append((net, "inverted"))
    if not found:
        raise QueryError(f"tap {spec['tap']}: no net of {len(candidates)} in the scope carries the {spec['about']}")
    if exhaustive:
        return found, "every pattern"
    return found, f"{samples} patterns" + (", half at the limits" if "patterns" in spec else ", random")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed gate netlist")
    parser.add_argument("--liberty", required=True, help="Liberty file of the cells")
    parser.add_argument("--output", required=True, help="TSV of the taps found")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rows = []
    try:
        netlist = Netlist(args.netlist, read_liberty(args.liberty))
        for spec in TAPS:
            found, basis = find_tap(netlist, spec, args.seed)
            for net, polarity in found:
                driver = netlist.driver[net][0]
                rows.append((spec["tap"], net, polarity, str(len(netlist.sinks[net])), driver, basis))
        for spec in PIN_TAPS:
            net = netlist.register_pin(spec["register"], spec["pin"])
            rows.append((spec["tap"], net, "true", str(len(netlist.sinks[net])), netlist.driver[net][0],
                         f"{spec['register']}/{spec['pin']}"))
    except QueryError as error:
        print(f"ECO TAPS FAIL: {error}")
        sys.exit(1)

    lines = ["tap\tnet\tpolarity\tsinks\tdriver\tbasis"] + ["\t".join(row) for row in rows]
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"ECO TAPS PASS: {len(TAPS) + len(PIN_TAPS)} taps, {len(rows)} nets")


if __name__ == "__main__":
    main()
