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

RAILS = ("VDD", "VSS")
VOLTAGE_COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")


def fail(message):
    sys.exit(f"ir_drop_report: {message}")


def read_text(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


def read_toml(path):
    try:
        return tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")


def lookup(table, keys, path):
    for key in keys:
        if not isinstance(table, dict) or key not in table:
            fail(f"{path}: no {'.'.join(keys)}")
        table = table[key]
    return table


def tcl_setting(text, name, path):
    found = re.search(rf'^set ::so::{name} "([^"]*)"$', text, re.M)
    if not found:
        fail(f"{path}: no setting {name}")
    return found[1]


def log_figure(text, label, path):
    found = re.search(rf"^{label}\s*:\s*(\S+) (\S+)$", text, re.M)
    if not found:
        fail(f"{path}: no line '{label}'")
    try:
        return float(found[1]), found[2]
    except ValueError:
        fail(f"{path}: unparsed '{label}' value {found[1]}")


# WORST NODE
# The lowest node of VDD and the highest of VSS, from the solver's own table.
def worst_node(path, rail, supply):
    if not path.is_file():
        fail(f"missing {path}")
    with path.open(newline="") as table:
        reader = csv.DictReader(table)
        missing = [column for column in VOLTAGE_COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            fail(f"{path}: no column {', '.join(missing)}")
        worst = None
        for line, row in enumerate(reader, start=2):
            try:
                volts, x, y = (float(row[column]) for column in ("Voltage", "X location", "Y location"))
            except (TypeError, ValueError):
                fail(f"{path}:{line}: unparsed row {row}")
            drop = supply - volts if rail == "VDD" else volts
            if worst is None or drop > worst["drop"]:
                worst = dict(drop=drop, x=x, y=y, layer=row["Layer"],
                             node=f"{row['Instance']}/{row['Terminal']}")
    if worst is None:
        fail(f"{path}: no nodes")
    return worst


# FEED POINTS
def feed_summary(sources, path):
    summary = {}
    for rail in RAILS:
        points = sources.get(rail)
        if not points:
            fail(f"{path}: no feed points for {rail}")
        try:
            layers = {layer for layer, _, _ in points}
            columns = {}
            for _, x, y in points:
                columns.setdefault(round(float(x), 3), []).append(float(y))
        except (TypeError, ValueError):
            fail(f"{path}: unparsed feed points of {rail}")
        steps = {round(b - a, 3) for ys in columns.values() for a, b in zip(sorted(ys), sorted(ys)[1:])}
        xs = sorted(columns)
        spacings = {round(b - a, 3) for a, b in zip(xs, xs[1:])}
        if len(steps) != 1 or len(spacings) != 1:
            fail(f"{path}: the feed points of {rail} are not on one regular grid")
        summary[rail] = dict(count=len(points), layers=sorted(layers), pitch=steps.pop(),
                             straps=spacings.pop(), first=min(min(ys) for ys in columns.values()))
    return summary


def main():
    parser = argparse.ArgumentParser(description="Summarize the static IR drop of a sign-off run.")
    parser.add_argument("run", type=pathlib.Path, help="output folder of the sign-off run")
    parser.add_argument("--limits", type=pathlib.Path, required=True)
    parser.add_argument("--feed", type=pathlib.Path, required=True)
    parser.add_argument("--layout", type=pathlib.Path, required=True, help="the DEF that the run must have read")
    args = parser.parse_args()

    # RUN
    report_path = args.run / "report.json"
    try:
        report = json.loads(read_text(report_path))
    except json.JSONDecodeError as error:
        fail(f"{report_path}: {error}")
    verdict = lookup(report, ["verdict"], report_path)
    ir_status = lookup(report, ["checks", "ir", "status"], report_path)
    inputs = lookup(report, ["inputs"], report_path)
    if not args.layout.is_file():
        fail(f"missing {args.layout}")
    if hashlib.sha256(args.layout.read_bytes()).hexdigest() not in inputs.values():
        fail(f"the run {args.run} read another layout than {args.layout}")

    limits = read_toml(args.limits)
    corner = lookup(limits, ["power", "corner"], args.limits)
    macro_mw = lookup(limits, ["power", "macro_mw"], args.limits)
    limit_pct = lookup(limits, ["limits", "ir_drop_pct"], args.limits)
    feed = feed_summary(lookup(read_toml(args.feed), ["power", "sources"], args.feed), args.feed)

    # BANKS
    # The run's power table names the banks; the drop analysis gives each its
    # Liberty power with macro_mw added.
    instances_path = args.run / "power" / "instances.tsv"
    banks = {}
    for line, fields in enumerate(csv.reader(read_text(instances_path).splitlines(), delimiter="\t"), start=1):
        if line == 1:
            if fields[:2] != ["instance", "cell"]:
                fail(f"{instances_path}: unexpected header {fields}")
            continue
        if len(fields) < 2:
            fail(f"{instances_path}:{line}: unparsed row")
        if fields[1] in macro_mw:
            banks[fields[0]] = fields[1]
    if not banks:
        fail(f"{instances_path}: no instance of {', '.join(macro_mw)}")

    # RAILS
    rows = []
    supply = None
    bank_mw = []
    total_w = None
    for rail in RAILS:
        script_path = args.run / "ir" / f"{rail}.tcl"
        log_path = args.run / "ir" / f"{rail}.log"
        script = read_text(script_path)
        log = read_text(log_path)
        volts = float(tcl_setting(script, "volts", script_path))
        if supply is None:
            supply = volts
        elif volts != supply:
            fail(f"{script_path}: supply {volts} V, where {RAILS[0]} has {supply} V")
        if "SCRIPT FINISHED" not in log:
            fail(f"{log_path}: the analysis did not finish")
        log_drop, unit = log_figure(log, "Worstcase IR drop", log_path)
        log_power, power_unit = log_figure(log, "Total power", log_path)
        if unit != "V" or power_unit != "W":
            fail(f"{log_path}: unexpected units {unit}, {power_unit}")
        total_w = log_power

        sources = re.search(r"^set ::so::sources \[list (.*)\]$", script, re.M)
        if not sources:
            fail(f"{script_path}: no setting sources")
        used = len(re.findall(r'\[list "\w+" \[list', sources[1]))
        if used != feed[rail]["count"]:
            fail(f"{script_path}: {used} feed points of {rail}, where {args.feed} has {feed[rail]['count']}")

        watts_line = re.search(r"^set ::so::watts \[list (.*)\]$", script, re.M)
        if not watts_line:
            fail(f"{script_path}: no setting watts")
        watts = {name.replace("\\", ""): value for name, value in re.findall(r'"([^"]+)" "([^"]+)"', watts_line[1])}
        if rail == RAILS[0]:
            for name in banks:
                if name not in watts:
                    fail(f"{script_path}: no power for the bank {name}")
                bank_mw.append(float(watts[name]) * 1e3)

        worst = worst_node(args.run / "ir" / f"{rail}.voltage.csv", rail, volts)
        if not math.isclose(worst["drop"], log_drop, rel_tol=5e-3, abs_tol=1e-6):
            fail(f"{log_path}: worst drop {log_drop} V, where the voltage table gives {worst['drop']:.6f} V")
        rows.append((rail, worst))

    # REPORT
    masters = sorted(set(banks.values()))
    print(f"Static IR drop at {corner}")
    print()
    print(f"Run      {args.run}, verdict {verdict}, ir check {ir_status}")
    print(f"Layout   {args.layout}, as the run read it")
    print(f"Supply   {supply:g} V ({RAILS[0]}.tcl of the run's ir folder)")
    print(f"Power    {total_w * 1e3:.3g} mW in the analysis ({RAILS[0]}.log), with "
          + ", ".join(f"{macro_mw[master]:g} mW" for master in masters)
          + f" a bank added to each of the {len(banks)} {', '.join(masters)}")
    print(f"         ([power] macro_mw of {args.limits}), {min(bank_mw):.2f} to {max(bank_mw):.2f} mW a bank in all")
    vdd, vss = feed["VDD"], feed["VSS"]
    print(f"Feed     {vdd['count']} points for VDD and {vss['count']} for VSS on {', '.join(vdd['layers'])} "
          f"({args.feed}, as the run used them),")
    print(f"         {vdd['pitch']:g} um apart along each strap, on straps {vdd['straps']:g} um apart, "
          f"the VSS points {vss['first'] - vdd['first']:g} um above those of VDD")
    print(f"Limit    {limit_pct:g} % ([limits] ir_drop_pct of {args.limits})")
    print()
    print(f"{'Rail':<5} {'Drop (mV)':>9} {'Supply (%)':>10} {'x (um)':>9} {'y (um)':>9}  {'Layer':<5}  Worst node")
    for rail, worst in rows:
        print(f"{rail:<5} {worst['drop'] * 1e3:9.3f} {worst['drop'] / supply * 100:10.3f} {worst['x']:9.3f} "
              f"{worst['y']:9.3f}  {worst['layer']:<5}  {worst['node']}")
    print()
    print("Drops are from the solver's voltage table of each rail (NET.voltage.csv), and agree with its log.")


if __name__ == "__main__":
    main()
