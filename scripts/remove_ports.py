#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with some output ports turned into wires.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"{args.netlist}: no module {args.top}")
    ports = [name.strip() for name in header.group(1).split(",")]

    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    if body_end < 0:
        sys.exit(f"{args.netlist}: module {args.top} has no end")
    body = text[body_start:body_end]

    for port in args.port:
        if port not in ports:
            sys.exit(f"{args.netlist}: {args.top} has no port {port}")
        ports.remove(port)
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"{args.netlist}: no output declaration of {port}")

    header_text = f"module {args.top} (" + ",\n    ".join(ports) + ");"
    with open(args.output, "w") as output:
        output.write(text[:header.start()] + header_text + body + text[body_end:])


if __name__ == "__main__":
    main()
