#!/usr/bin/env python3

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path


class CheckError(Exception):
    pass


# CHAIN LIST

def read_chains(path):
    chains = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["chain", "clock", "position", "instance"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit() or not fields[3]:
                raise CheckError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            chain, clock, position, instance = int(fields[0]), fields[1], int(fields[2]), fields[3]
            entry = chains.setdefault(chain, {"clock": clock, "flops": []})
            if entry["clock"] != clock:
                raise CheckError(f"{path}:{number}: chain {chain} changes clock to {clock}")
            if position != len(entry["flops"]):
                raise CheckError(f"{path}:{number}: chain {chain} position {position} out of order")
            # The layout database escapes brackets, the netlist does not.
            entry["flops"].append(instance.replace("\\", ""))
    if not chains:
        raise CheckError(f"{path}: no chain")
    return chains


# NETLIST

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def read_netlist(path, top):
    ports = {}
    cells = {}
    inside = False
    with open(path) as file:
        for line in file:
            if not inside:
                if re.match(rf"^\s*module\s+{re.escape(top)}\b", line):
                    inside = True
                continue
            if re.match(r"^\s*endmodule\b", line):
                break
            match = PORT.match(line)
            if match:
                direction, high, low, names = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 0
                for name in names.split(","):
                    ports[name.strip()] = (direction, width)
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                name = match.group(2)
                cells[name[1:] if name.startswith("\\") else name] = match.group(1)
    if not inside:
        raise CheckError(f"{path}: no module {top}")
    if not cells:
        raise CheckError(f"{path}: module {top} holds no cell")
    return ports, cells


def bus_width(ports, name):
    direction, width = ports.get(name, (None, 0))
    return direction, max(width, 1) if direction else 0


# STIMULUS, ANNOTATION AND TESTBENCH

# Flops switch a while after the clock edge. In a zero-delay run a flop behind more clock
# buffers than its neighbour would otherwise take the neighbour's new value.
def write_annotation(path, top, cells, flop_pattern, delay):
    flop_types = sorted({cell for cell in cells.values() if re.match(flop_pattern, cell)})
    if not flop_types:
        raise CheckError(f"no cell matches the flop pattern {flop_pattern}")
    lines = ["(DELAYFILE", ' (SDFVERSION "3.0")', f' (DESIGN "{top}")', " (TIMESCALE 1ns)"]
    for cell in flop_types:
        lines.append(f' (CELL (CELLTYPE "{cell}") (INSTANCE *)')
        lines.append(f"  (DELAY (ABSOLUTE (IOPATH (posedge CLK) Q ({delay}) ({delay})))))")
    lines.append(")")
    path.write_text("\n".join(lines) + "\n")
    return flop_types


def write_testbench(path, top, ports, clocks, holds, scan_in, scan_out, width, cycles, period,
                    stimulus, response):
    connections = []
    declarations = []
    for name, (direction, port_width) in sorted(ports.items()):
        vector = f"[{port_width - 1}:0] " if port_width else ""
        if direction == "input":
            if name in clocks:
                declarations.append(f"  logic {name} = 1'b0;")
            elif name == scan_in:
                declarations.append(f"  logic [{width - 1}:0] {name};")
            elif name in holds:
                declarations.append(f"  wire {vector}{name} = {holds[name]};")
            else:
                declarations.append(f"  wire {vector}{name} = '0;")
        else:
            declarations.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    rise = " ".join(f"{clock} = 1'b1;" for clock in sorted(clocks))
    fall = " ".join(f"{clock} = 1'b0;" for clock in sorted(clocks))
    text = f"""`timescale 1ns/10ps
module scan_shift_tb;
{chr(10).join(declarations)}

  logic [{width - 1}:0] pattern [{cycles}];
  integer response;

  {top} dut ({", ".join(connections)});

  // scan_in changes while the clocks are low and scan_out is read just before each rising edge
  initial begin
    $readmemb("{stimulus}", pattern);
    response = $fopen("{response}", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      {scan_in} = pattern[cycle];
      #{period * 0.4:.3f} $fdisplay(response, "%b", {scan_out});
      #{period * 0.1:.3f} {rise}
      #{period * 0.5:.3f} {fall}
    end
    $fclose(response);
    $finish;
  end
endmodule
"""
    path.write_text(text)


# COMPARISON

def compare(chains, stimulus, response, width, report_rows, limit=5):
    faults = []
    for chain, entry in sorted(chains.items()):
        length = len(entry["flops"])
        bit = width - 1 - chain
        compared = mismatches = unknown = 0
        shown = []
        for cycle in range(length, len(stimulus)):
            expected = stimulus[cycle - length][bit]
            seen = response[cycle][bit]
            compared += 1
            if seen not in "01":
                unknown += 1
            elif seen != expected:
                mismatches += 1
            else:
                continue
            if len(shown) < limit:
                shown.append(f"chain {chain} cycle {cycle}: scan_out {seen}, expected {expected}")
        result = "pass" if compared and not mismatches and not unknown else "FAIL"
        report_rows.append((chain, entry["clock"], length, compared, mismatches, unknown, result))
        if result != "pass":
            faults.append(f"chain {chain}: {mismatches} mismatches and {unknown} unknown bits "
                          f"of {compared}")
            faults.extend(shown)
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--top", default="drongo_awg")
    parser.add_argument("--models", nargs="+", default=[], help="cell and macro models")
    parser.add_argument("--simulator", required=True, help="command: TOP SDF_SCOPE SDF LOG SOURCE...")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--period", type=float, default=50.0, help="ns, every clock")
    parser.add_argument("--extra", type=int, default=64, help="pattern bits beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--flop-cells", default=r"^sg13g2_s?df", help="cell names that get a clock-to-output delay")
    parser.add_argument("--clock-to-output", type=float, default=1.0, help="ns")
    parser.add_argument("--timeout", type=int, default=1800, help="s")
    args = parser.parse_args()

    rows = []
    notes = []
    try:
        faults, notes = run(args, rows)
    except CheckError as error:
        faults = [str(error)]
    except (OSError, subprocess.SubprocessError) as error:
        faults = [f"could not run: {error}"]

    lines = ["scan shift simulation", f"netlist: {args.netlist}", f"chains: {args.chains}", *notes, ""]
    if rows:
        lines.append(f"{'chain':>5}  {'clock':<8} {'length':>6} {'compared':>8} {'mismatch':>8} {'unknown':>7}  result")
        for chain, clock, length, compared, mismatches, unknown, result in rows:
            lines.append(f"{chain:>5}  {clock:<8} {length:>6} {compared:>8} {mismatches:>8} {unknown:>7}  {result}")
        lines.append("")
    lines.extend(f"fault: {fault}" for fault in faults)
    lines.append("scan shift: FAIL" if faults else "scan shift: PASS")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


def run(args, rows):
    chains = read_chains(args.chains)
    ports, cells = read_netlist(args.netlist, args.top)
    holds = {}
    for item in args.hold:
        name, _, value = item.partition("=")
        if name not in ports or value not in ("0", "1"):
            raise CheckError(f"hold {item}: no such input or not 0 or 1")
        holds[name] = f"1'b{value}"

    # Every chain of the list must be in the netlist: its ports, clock and flops.
    faults = []
    in_direction, in_width = bus_width(ports, args.scan_in)
    out_direction, out_width = bus_width(ports, args.scan_out)
    if in_direction != "input" or out_direction != "output":
        raise CheckError(f"the netlist has no {args.scan_in} input or {args.scan_out} output")
    width = min(in_width, out_width)
    clocks = set()
    for chain, entry in sorted(chains.items()):
        if chain >= width:
            faults.append(f"chain {chain}: the netlist has only {width} scan ports")
        if ports.get(entry["clock"], ("",))[0] != "input":
            faults.append(f"chain {chain}: no clock input {entry['clock']}")
        clocks.add(entry["clock"])
        missing = [flop for flop in entry["flops"] if flop not in cells]
        if missing:
            faults.append(f"chain {chain}: {len(missing)} of {len(entry['flops'])} flops missing "
                          f"from the netlist, first {missing[0]}")
    unlisted = sorted(set(range(width)) - set(chains))
    if unlisted:
        faults.append(f"scan ports {unlisted} have no chain in the list")
    if faults:
        return faults, []

    longest = max(len(entry["flops"]) for entry in chains.values())
    cycles = 2 * longest + args.extra
    generator = random.Random(args.seed)
    stimulus = ["".join(generator.choice("01") for _ in range(width)) for _ in range(cycles)]

    args.work.mkdir(parents=True, exist_ok=True)
    stimulus_file = (args.work / "stimulus.mem").resolve()
    response_file = (args.work / "response.txt").resolve()
    testbench = args.work / "scan_shift_tb.sv"
    annotation = args.work / "clock_to_output.sdf"
    log = args.work / "simulation.log"
    stimulus_file.write_text("\n".join(stimulus) + "\n")
    response_file.unlink(missing_ok=True)
    flop_types = write_annotation(annotation, args.top, cells, args.flop_cells, args.clock_to_output)
    write_testbench(testbench, args.top, ports, clocks, holds, args.scan_in, args.scan_out, width,
                    cycles, args.period, stimulus_file, response_file)

    command = [*args.simulator.split(), "scan_shift_tb", "scan_shift_tb.dut", str(annotation), str(log),
               str(testbench), str(args.netlist), *args.models]
    result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    if result.returncode:
        raise CheckError(f"simulation failed ({result.returncode}): {result.stdout.strip()} {result.stderr.strip()}")

    response = response_file.read_text().split() if response_file.exists() else []
    if len(response) != cycles:
        raise CheckError(f"{response_file}: {len(response)} of {cycles} cycles recorded")
    for cycle, word in enumerate(response):
        if len(word) != width or set(word) - set("01xzXZ"):
            raise CheckError(f"{response_file}: unparsed cycle {cycle}: {word}")
    response = [word.lower() for word in response]

    notes = [f"clocks {', '.join(sorted(clocks))} at {args.period:g} ns, held: "
             f"{', '.join(f'{name}={value[-1]}' for name, value in sorted(holds.items())) or 'none'}",
             f"pattern: {cycles} cycles, seed {args.seed}, flops {', '.join(flop_types)} with "
             f"{args.clock_to_output:g} ns clock to output"]
    return compare(chains, stimulus, response, width, rows), notes


if __name__ == "__main__":
    sys.exit(main())
