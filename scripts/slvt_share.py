#!/usr/bin/env python3
import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z]\w*_ASAP7_75t_(L|R|SL|SRAM))\s+\S")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(
        description="Count the standard cells of a netlist by threshold flavor "
        "and hold the SLVT share to a limit. Tap, fill and decap cells are "
        "left out of the count.")
    parser.add_argument("netlist")
    parser.add_argument("--max-percent", type=float, default=35.0)
    args = parser.parse_args()

    counts = collections.Counter()
    with open(args.netlist) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match and not match.group(1).startswith(PHYSICAL):
                counts[FLAVORS[match.group(2)]] += 1

    total = sum(counts.values())
    if not total:
        sys.exit(f"slvt_share: no standard cells found in {args.netlist}")
    share = 100.0 * counts["SLVT"] / total
    for flavor in FLAVORS.values():
        print(f"{flavor:5} {counts[flavor]:7d}")
    print(f"cells {total:7d}")
    print(f"SLVT share {share:.1f}% (limit {args.max_percent:g}%)")
    if share > args.max_percent:
        print("slvt_share: FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
