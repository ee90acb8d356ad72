#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist with some output ports of its top "
        "turned into plain wires.")
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()

    header = re.search(rf"\bmodule\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_outputs: no module {args.top} in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in args.ports]
    if len(kept) != len(names) - len(args.ports):
        sys.exit(f"drop_outputs: {args.top} lacks some of {' '.join(args.ports)}")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    for port in args.ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
        if not count:
            sys.exit(f"drop_outputs: {port} is not an output of {args.top}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
