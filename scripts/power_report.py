#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import math
import pathlib
import re
import sys
import tomllib

GROUPS = ("Sequential", "Combinational", "Clock")
SIGNOFF_GROUPS = {"Sequential": "sequential_power_mw", "Combinational": "combinational_power_mw",
                  "Clock": "clock_power_mw"}
WINDOWS = ("IDLE", "PASS")


def fail(message):
    sys.exit(f"power_report: {message}")


def read_text(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


def lookup(table, keys, path):
    for key in keys:
        if not isinstance(table, dict) or key not in table:
            fail(f"{path}: no {'.'.join(keys)}")
        table = table[key]
    return table


def figure(report, name, path):
    value = lookup(report, ["figures", name], path)
    if not isinstance(value, (int, float)):
        fail(f"{path}: figure {name} is not a number")
    return float(value)


# IDLE CHECK
# Each window is a table of groups in watts, under a title with its times.
def idle_windows(path):
    text = read_text(path)
    title = re.search(r"^Idle-power ratio at (\w+)$", text, re.M)
    design = re.search(r"^design ([^\s,]+)", text, re.M)
    if not title or not design:
        fail(f"{path}: no title or design line")
    windows = {}
    for window in WINDOWS:
        found = re.search(rf"^{window} WINDOW \((\S+) to (\S+) ns\)\n(.*?)\n\n", text, re.M | re.S)
        if not found:
            fail(f"{path}: no {window} WINDOW table")
        if "Power (Watts)" not in found[3]:
            fail(f"{path}: the {window} WINDOW table is not in watts")
        rows = {}
        for line in found[3].splitlines():
            row = re.match(r"^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$", line)
            if row:
                try:
                    rows[row[1]] = [float(value) * 1e3 for value in row.groups()[1:]]
                except ValueError:
                    fail(f"{path}: unparsed row '{line}'")
        for group in (*GROUPS, "Macro", "Total"):
            if group not in rows:
                fail(f"{path}: no {group} row in the {window} WINDOW table")
        windows[window] = dict(start=found[1], end=found[2], rows=rows)
    return title[1], design[1], windows


def main():
    parser = argparse.ArgumentParser(description="Summarize the block's power from sign-off and the idle check.")
    parser.add_argument("run", type=pathlib.Path, help="output folder of the sign-off run")
    parser.add_argument("--limits", type=pathlib.Path, required=True)
    parser.add_argument("--idle", type=pathlib.Path, required=True, help="report of the idle-power check")
    parser.add_argument("--layout", type=pathlib.Path, required=True, help="the DEF that the run must have read")
    args = parser.parse_args()

    # SIGN-OFF RUN
    report_path = args.run / "report.json"
    try:
        report = json.loads(read_text(report_path))
    except json.JSONDecodeError as error:
        fail(f"{report_path}: {error}")
    if not args.layout.is_file():
        fail(f"missing {args.layout}")
    if hashlib.sha256(args.layout.read_bytes()).hexdigest() not in lookup(report, ["inputs"], report_path).values():
        fail(f"the run {args.run} read another layout than {args.layout}")
    items = {item.get("name"): item.get("text", "") for item in lookup(report, ["checks", "power", "items"], report_path)}
    workload = re.search(r"mW on the run (.+), mode (\S+), corner (\S+)$", items.get("total", ""))
    if not workload:
        fail(f"{report_path}: unparsed power item 'total'")
    run_name, mode, corner = workload.groups()

    try:
        limits = tomllib.loads(read_text(args.limits))
    except tomllib.TOMLDecodeError as error:
        fail(f"{args.limits}: {error}")
    macro_mw = lookup(limits, ["power", "macro_mw"], args.limits)
    if lookup(limits, ["power", "corner"], args.limits) != corner:
        fail(f"{report_path}: the power check ran at {corner}, not at the corner of {args.limits}")

    signoff = {group: figure(report, name, report_path) for group, name in SIGNOFF_GROUPS.items()}
    macro_total = figure(report, "macro_power_mw", report_path)
    total = figure(report, "power_mw", report_path)
    workload_ns = figure(report, "workload_ns", report_path)

    # BANKS
    # Sign-off adds macro_mw to the Liberty power of each bank, and its table
    # of instances holds the Liberty part.
    instances_path = args.run / "power" / "instances.tsv"
    banks = {}
    cells_mw = 0.0
    rows = csv.reader(read_text(instances_path).splitlines(), delimiter="\t")
    header = next(rows, [])
    if header[:2] != ["instance", "cell"] or "total_w" not in header:
        fail(f"{instances_path}: unexpected header {header}")
    column = header.index("total_w")
    for line, fields in enumerate(rows, start=2):
        try:
            power_mw = float(fields[column]) * 1e3
        except (IndexError, ValueError):
            fail(f"{instances_path}:{line}: unparsed row")
        if fields[1] in macro_mw:
            banks[fields[0]] = (fields[1], power_mw)
        else:
            cells_mw += power_mw
    if not banks:
        fail(f"{instances_path}: no instance of {', '.join(macro_mw)}")
    banks_liberty = sum(power for _, power in banks.values())
    banks_added = sum(macro_mw[master] for master, _ in banks.values())
    if not math.isclose(cells_mw, sum(signoff.values()), rel_tol=5e-3):
        fail(f"{instances_path}: standard cells {cells_mw:.3f} mW, where the run's groups add up to "
             f"{sum(signoff.values()):.3f} mW")
    if not math.isclose(banks_liberty + banks_added, macro_total, rel_tol=5e-3):
        fail(f"{instances_path}: banks {banks_liberty:.3f} mW with {banks_added:g} mW added, where the run "
             f"has {macro_total:.3f} mW")

    # IDLE CHECK
    idle_corner, idle_design, windows = idle_windows(args.idle)
    if idle_corner != corner:
        fail(f"{args.idle}: at {idle_corner}, where sign-off is at {corner}")
    if args.idle.stat().st_mtime < args.layout.stat().st_mtime:
        fail(f"{args.idle} is older than {args.layout}: the idle-power check must run again on this layout")

    # REPORT
    masters = sorted({master for master, _ in banks.values()})
    per_bank = [power for _, power in banks.values()]
    idle, sustained = windows["IDLE"], windows["PASS"]
    print(f"Power at {corner}")
    print()
    print("Sources")
    print(f"  workload  {report_path}, power check: the run {run_name} in mode {mode},")
    print(f"            averaged over the whole workload of {workload_ns / 1e3:.1f} us; each bank from")
    print(f"            {instances_path}")
    print(f"  idle      {args.idle} on {idle_design}, idle window {idle['start']} to {idle['end']} ns")
    print(f"  pass      {args.idle}, pass window {sustained['start']} to {sustained['end']} ns")
    print()
    print(f"{'Group (mW)':<22} {'workload':>9} {'idle':>9} {'pass':>9}")
    for group in GROUPS:
        print(f"{group:<22} {signoff[group]:9.3f} {idle['rows'][group][3]:9.3f} {sustained['rows'][group][3]:9.3f}")
    cells = [sum(signoff.values()), *(sum(window["rows"][group][3] for group in GROUPS) for window in (idle, sustained))]
    print(f"{'Standard cells':<22} {cells[0]:9.3f} {cells[1]:9.3f} {cells[2]:9.3f}")
    print(f"{'Banks, Liberty':<22} {banks_liberty:9.3f} {idle['rows']['Macro'][3]:9.3f} "
          f"{sustained['rows']['Macro'][3]:9.3f}")
    print(f"{'Banks, macro_mw':<22} {banks_added:9.3f} {'-':>9} {'-':>9}")
    print(f"{'Total':<22} {total:9.3f} {idle['rows']['Total'][3]:9.3f} {sustained['rows']['Total'][3]:9.3f}")
    print()
    print(f"Banks: {len(banks)} {', '.join(masters)}. Sign-off adds "
          + ", ".join(f"{macro_mw[master]:g} mW" for master in masters)
          + f" to each ([power] macro_mw of {args.limits}),")
    print(f"on top of a Liberty power of {min(per_bank):.3f} to {max(per_bank):.3f} mW a bank over the workload. "
          "The idle check takes")
    print(f"the Liberty power alone, {idle['rows']['Macro'][3] / len(banks):.3f} mW a bank in the idle window, "
          "and leaves macro_mw out.")

if __name__ == "__main__":
    main()
