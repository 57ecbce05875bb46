#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path
from statistics import mean


class CheckError(Exception):
    pass


def nanoseconds(text):
    if not re.fullmatch(r"\d+(\.\d+)?", text):
        raise argparse.ArgumentTypeError(f"unparsed value {text!r}")
    return float(text)


def corner_bound(text):
    match = re.fullmatch(r"(\w+)=(\d+(\.\d+)?)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"unparsed bound {text!r}, not CORNER=NS")
    return match.group(1), float(match.group(2))


# A read register: read=<the SRAM's read clock pin>=<kind of the SRAM>.
READ_KIND = re.compile(r"read=(\S+)=(2P|1P32|1P16)")


NUMBER = re.compile(r"-?\d+(\.\d+)?([eE][-+]?\d+)?")


def read_arrivals(path):
    text = Path(path).read_text().splitlines()
    if len(text) >= 2 and text[1] == "pin\tkind\tarrival_ns":
        raise CheckError(f"{path}: no slew_ns column, so the SRAM clock slew is unchecked "
                         f"(a table written before the column was added; write it again)")
    if len(text) < 2 or not text[0].startswith("# corner ") or text[1] != "pin\tkind\tarrival_ns\tslew_ns":
        raise CheckError(f"{path}: missing title or header")
    sinks = []
    for number, line in enumerate(text[2:], start=3):
        fields = line.split("\t")
        if len(fields) != 4 or not (fields[1] in ("flop", "macro") or READ_KIND.fullmatch(fields[1])):
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        pin, kind, arrival, slew = fields
        if arrival == "none":
            raise CheckError(f"{path}:{number}: {pin} has no clock arrival")
        if not NUMBER.fullmatch(arrival):
            raise CheckError(f"{path}:{number}: unparsed arrival: {line}")
        if slew == "none":
            raise CheckError(f"{path}:{number}: {pin} has no clock slew")
        if not NUMBER.fullmatch(slew) or float(slew) < 0:
            raise CheckError(f"{path}:{number}: unparsed slew: {line}")
        sinks.append((pin, kind, float(arrival), float(slew)))
    return sinks


def figures(sinks):
    flops = [arrival for _, kind, arrival, _ in sinks if kind != "macro"]
    macros = [(pin, arrival) for pin, kind, arrival, _ in sinks if kind == "macro"]
    if not flops or not macros:
        raise CheckError(f"{len(flops)} register and {len(macros)} SRAM clock pins: both kinds are needed")
    arrivals = flops + [arrival for _, arrival in macros]
    register_mean = mean(flops)
    leads = [(pin, register_mean - arrival) for pin, arrival in macros]
    reads = {}
    for _, kind, arrival, _ in sinks:
        match = READ_KIND.fullmatch(kind)
        if match:
            entry = reads.setdefault(match.group(1), {"kind": match.group(2), "lags": []})
            if entry["kind"] != match.group(2):
                raise CheckError(f"{match.group(1)} is read as {entry['kind']} and as {match.group(2)}")
            entry["lags"].append(arrival - register_mean)
    return {
        "reads": reads,
        "flops": len(flops),
        "macros": len(macros),
        "insertion": max(arrivals),
        "earliest": min(arrivals),
        "skew": max(arrivals) - min(arrivals),
        "register_mean": register_mean,
        "leads": leads,
        "sram_slews": [(pin, slew) for pin, kind, _, slew in sinks if kind == "macro"],
        "latest_sink": max(sinks, key=lambda sink: sink[2])[0],
        "earliest_sink": min(sinks, key=lambda sink: sink[2])[0],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", metavar="CORNER:MODE=FILE")
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--max-insertion", type=float, default=2.7, help="ns")
    parser.add_argument("--max-skew", type=float, default=0.6, help="ns")
    parser.add_argument("--lead", type=float, nargs=2, default=(0.2, 0.4), metavar=("LOW", "HIGH"),
                        help="ns that each SRAM clock pin leads the register mean")
    parser.add_argument("--lead-corner", default="slow", help="corner at which the lead is a limit")
    parser.add_argument("--skew-target", type=nanoseconds, metavar="NS",
                        help="routed skew target at the lead corner, under the skew limit")
    parser.add_argument("--read-floor", action="append", default=[], metavar="KIND=NS",
                        help="floor on an SRAM read's lead plus its earliest read register's lag, by SRAM kind, "
                             "at the lead corner")
    parser.add_argument("--floor-allowance", type=nanoseconds, metavar="NS",
                        help="lowers every read floor by NS")
    parser.add_argument("--sram-slew", action="append", default=[], type=corner_bound, metavar="CORNER=NS",
                        help="bound on the clock slew at every SRAM clock pin at that corner, in every mode")
    args = parser.parse_args()
    slew_bounds = {}
    for corner, bound in args.sram_slew:
        if corner in slew_bounds:
            parser.error(f"two SRAM clock slew bounds for the {corner} corner")
        slew_bounds[corner] = bound
    floors = {}
    for item in args.read_floor:
        match = re.fullmatch(r"(2P|1P32|1P16)=(\d+(\.\d+)?)", item)
        if not match:
            parser.error(f"unparsed read floor {item}")
        floors[match.group(1)] = float(match.group(2))
    allowance = args.floor_allowance
    if allowance is not None:
        if not floors:
            parser.error("--floor-allowance without a read floor to lower")
        if allowance >= min(floors.values()):
            parser.error(f"floor allowance {allowance} ns not under every read floor ({min(floors.values())} ns)")
        floors = {kind: round(floor - allowance, 6) for kind, floor in floors.items()}

    lines = [f"clock insertion and skew: limits {args.max_insertion} ns and {args.max_skew} ns at every corner "
             f"and mode, SRAM lead {args.lead[0]} to {args.lead[1]} ns at the {args.lead_corner} corner"
             + (f", routed skew target {args.skew_target} ns at the {args.lead_corner} corner"
                if args.skew_target is not None else "")
             + "".join(f", SRAM clock slew at most {bound} ns at the {corner} corner"
                       for corner, bound in slew_bounds.items())
             + (f", read floors lowered by {allowance} ns ("
                + ", ".join(f"{kind} {floor} ns" for kind, floor in floors.items()) + ")"
                if allowance is not None else ""),
             "arrivals without derate; lead is the register mean minus the SRAM clock pin's arrival", ""]
    faults = []
    results = []
    sink_counts = set()
    for run in args.runs:
        match = re.fullmatch(r"(\w+):(\w+)=(.+)", run)
        if not match:
            faults.append(f"unparsed run argument {run}")
            continue
        corner, mode, path = match.groups()
        try:
            result = figures(read_arrivals(path))
        except (CheckError, OSError) as error:
            faults.append(f"{corner} {mode}: {error}")
            continue
        result.update(corner=corner, mode=mode)
        results.append(result)
        sink_counts.add((result["flops"], result["macros"]))

        if result["insertion"] > args.max_insertion:
            faults.append(f"{corner} {mode}: insertion {result['insertion']:.3f} ns over {args.max_insertion} ns "
                          f"at {result['latest_sink']}")
        if result["skew"] > args.max_skew:
            faults.append(f"{corner} {mode}: skew {result['skew']:.3f} ns over {args.max_skew} ns "
                          f"({result['earliest_sink']} to {result['latest_sink']})")
        # Arrivals are given in ps, so the target is held at that resolution.
        if corner == args.lead_corner and args.skew_target is not None and round(result["skew"], 3) > args.skew_target:
            faults.append(f"{corner} {mode}: skew {result['skew']:.3f} ns over the routed target of "
                          f"{args.skew_target} ns ({result['earliest_sink']} to {result['latest_sink']})")
        if corner == args.lead_corner and floors:
            if not result["reads"]:
                faults.append(f"{corner} {mode}: no read registers listed, so no read can be held to its floor")
            # Every SRAM is read through A_CLK. Without read registers listed for one of them,
            # its read would be left out of the floors unnoticed.
            for pin, _ in result["leads"]:
                if pin.endswith("/A_CLK") and pin not in result["reads"]:
                    faults.append(f"{corner} {mode}: no read registers listed for {pin}, so its read is not "
                                  f"held to a floor")
            leads = dict(result["leads"])
            for pin, read in sorted(result["reads"].items()):
                if pin not in leads:
                    faults.append(f"{corner} {mode}: read registers of {pin}, which is no SRAM clock pin")
                    continue
                if read["kind"] not in floors:
                    faults.append(f"{corner} {mode}: no floor given for a {read['kind']} read ({pin})")
                    continue
                total = leads[pin] + min(read["lags"])
                read.update(lead=leads[pin], total=total, floor=floors[read["kind"]])
                if total < floors[read["kind"]]:
                    faults.append(f"{corner} {mode}: {pin} read: lead {leads[pin]:.3f} + earliest lag "
                                  f"{min(read['lags']):.3f} = {total:.3f} ns, under the {read['kind']} floor of "
                                  f"{floors[read['kind']]} ns")
        if corner in slew_bounds:
            for pin, slew in result["sram_slews"]:
                if slew > slew_bounds[corner]:
                    faults.append(f"{corner} {mode}: {pin} clock slew {slew:.4f} ns over the bound of "
                                  f"{slew_bounds[corner]} ns")
        if corner == args.lead_corner:
            for pin, lead in result["leads"]:
                if not args.lead[0] <= lead <= args.lead[1]:
                    faults.append(f"{corner} {mode}: {pin} leads the register mean by {lead:.3f} ns, "
                                  f"outside {args.lead[0]} to {args.lead[1]} ns")
    if len(sink_counts) > 1:
        faults.append(f"the runs see different sink counts: {sorted(sink_counts)}")
    if not results:
        faults.append("no run could be read")
    target_runs = [result for result in results if result["corner"] == args.lead_corner]
    if args.skew_target is not None and not target_runs:
        faults.append(f"no {args.lead_corner} run was read, so the routed skew target of {args.skew_target} ns "
                      f"is unchecked")
    for corner, bound in slew_bounds.items():
        if not any(result["corner"] == corner for result in results):
            faults.append(f"no {corner} run was read, so the SRAM clock slew bound of {bound} ns is unchecked")

    if results:
        lines.append(f"{'corner':<7}{'mode':<7}{'flops':>6}{'SRAM':>5}{'earliest':>10}{'insertion':>10}"
                     f"{'skew':>7}{'mean':>8}{'lead min':>10}{'lead max':>10}")
        for result in results:
            leads = [lead for _, lead in result["leads"]]
            lines.append(f"{result['corner']:<7}{result['mode']:<7}{result['flops']:>6}{result['macros']:>5}"
                         f"{result['earliest']:>10.3f}{result['insertion']:>10.3f}{result['skew']:>7.3f}"
                         f"{result['register_mean']:>8.3f}{min(leads):>10.3f}{max(leads):>10.3f}")
        lines.append("")
        lines.append("SRAM clock pins, lead over the register mean (ns)")
        pins = [pin for pin, _ in results[0]["leads"]]
        lines.append(f"{'pin':<48}" + "".join(f"{r['corner'] + ' ' + r['mode']:>12}" for r in results))
        for pin in pins:
            row = f"{pin:<48}"
            for result in results:
                lead = dict(result["leads"]).get(pin)
                row += f"{lead:>12.3f}" if lead is not None else f"{'missing':>12}"
                if lead is None:
                    faults.append(f"{result['corner']} {result['mode']}: no arrival at {pin}")
            lines.append(row)
        lines.append("")
    if args.skew_target is not None and target_runs:
        lines.append(f"Routed skew at the {args.lead_corner} corner against the target and the limit (ns)")
        lines.append(f"{'corner':<7}{'mode':<7}{'skew':>7}{'target':>8}{'margin':>8}{'limit':>7}{'margin':>8}")
        for result in target_runs:
            lines.append(f"{result['corner']:<7}{result['mode']:<7}{result['skew']:>7.3f}{args.skew_target:>8.3f}"
                         f"{args.skew_target - result['skew']:>+8.3f}{args.max_skew:>7.3f}"
                         f"{args.max_skew - result['skew']:>+8.3f}")
        lines.append("")
    if results:
        lines.append("SRAM clock pin slew, the worst of each run against its corner's bound (ns)")
        lines.append(f"{'corner':<7}{'mode':<7}{'slew':>7}{'bound':>7}{'margin':>8}  pin")
        for result in results:
            pin, slew = max(result["sram_slews"], key=lambda item: item[1])
            bound = slew_bounds.get(result["corner"])
            limit = f"{bound:>7.3f}{bound - slew:>+8.3f}" if bound is not None else f"{'none':>7}{'':>8}"
            lines.append(f"{result['corner']:<7}{result['mode']:<7}{slew:>7.3f}{limit}  {pin}")
        lines.append("")
    for result in results:
        if result["corner"] != args.lead_corner or not floors:
            continue
        lines.append(f"SRAM reads, {result['corner']} {result['mode']}: lead plus earliest read register lag (ns)")
        lines.append(f"{'pin':<48}{'kind':>6}{'regs':>6}{'lead':>8}{'lag min':>9}{'lag max':>9}{'sum':>8}{'floor':>7}")
        for pin, read in sorted(result["reads"].items()):
            if "total" in read:
                lines.append(f"{pin:<48}{read['kind']:>6}{len(read['lags']):>6}{read['lead']:>8.3f}"
                             f"{min(read['lags']):>9.3f}{max(read['lags']):>9.3f}{read['total']:>8.3f}{read['floor']:>7.3f}")
        lines.append("")
    lines.extend(f"fault: {fault}" for fault in faults)
    verdict = "clock insertion and skew: " + ("FAIL" if faults else "PASS")
    if args.skew_target is not None:
        worst = f"{max(result['skew'] for result in target_runs):.3f} ns" if target_runs else "not read"
        verdict += (f" ({args.lead_corner} skew {worst} against the routed target of {args.skew_target} ns; "
                    f"limit {args.max_skew} ns)")
    lines.append(verdict)
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
