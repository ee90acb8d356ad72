#!/usr/bin/env python3
import argparse
import gzip
import re
import subprocess
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
MODULE = re.compile(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", re.M | re.S)
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", re.M)
LIBERTY_PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*{", re.M)
MODULE_NAME = re.compile(r"^module\s+(\w+)", re.M)
GATE_ROLES = {"clock_gate_out_pin": "output", "clock_gate_clock_pin": "clock",
              "clock_gate_enable_pin": "enable", "clock_gate_test_pin": "test"}

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_")
SPARE_PREFIX = "spare_"  # spare flops stand outside the chains
LATCH = re.compile(r"^D[HL]Lx\d+_")
BUFFER = re.compile(r"^(BUF|HB)\w*x")
INVERTER = re.compile(r"^(INV|CKINV)\w*x")


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def net_name(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression
    return re.sub(r"\s+", "", expression)


def parse_netlist(path):
    text = read_text(path)
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
        instances[name.strip()] = (cell, pins)
    ports = {}
    for direction, high, low, name in DECLARATION.findall(text):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return instances, ports


# SIMULATION COPY
# Verilator refuses an instance that has the name of a net, which the flow
# gives some of its buffers, so the copy renames those instances.
def copy_netlist(args):
    text = read_text(args.netlist)
    nets = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;", text, re.M))
    renamed = 0

    def rename(match):
        nonlocal renamed
        cell, name = match.group(1), match.group(2)
        if cell in ("module", "input", "output", "wire") or name not in nets:
            return match.group(0)
        renamed += 1
        return match.group(0)[:match.start(2) - match.start(0)] + f"{name}_cell"

    text = re.sub(r"^\s*([A-Za-z_]\w*)\s+([A-Za-z_][\w$]*)(?=\s*\()", rename, text, flags=re.M)
    Path(args.output).write_text(text)
    print(f"netlist: {renamed} instances renamed apart from their nets")


# CELL MODELS
# Synthesis cells come from Liberty through Yosys. Yosys leaves out the clock
# gates, which get a latch model here, and cells without any function, such as
# the taps, which get empty modules when the netlist connects nothing to them.
def clock_gate_model(name, pins):
    enable = next(pin for pin, role in pins.items() if role == "enable")
    test = next((pin for pin, role in pins.items() if role == "test"), None)
    clock = next(pin for pin, role in pins.items() if role == "clock")
    output = next(pin for pin, role in pins.items() if role == "output")
    opened = f"{enable} | {test}" if test else enable
    ports = ", ".join(pins)
    lines = [f"module {name}({ports});"]
    for pin, role in pins.items():
        lines.append(f"  {'output' if role == 'output' else 'input'} {pin};")
    lines += [
        "  reg enable_latch;",
        "  always_latch",
        f"    if (!{clock}) enable_latch = {opened};",
        f"  assign {output} = {clock} & enable_latch;",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def clock_gates(liberty_files):
    gates = {}
    for path in liberty_files:
        text = read_text(path)
        starts = [(match.start(), match.group(1)) for match in LIBERTY_CELL.finditer(text)] + [(len(text), "")]
        for (start, name), (end, _) in zip(starts, starts[1:]):
            body = text[start:end]
            if "clock_gating_integrated_cell" not in body:
                continue
            pins = {}
            heads = list(LIBERTY_PIN.finditer(body))
            for head, following in zip(heads, heads[1:] + [None]):
                pin_body = body[head.end():following.start() if following else len(body)]
                for attribute, role in GATE_ROLES.items():
                    if attribute in pin_body:
                        pins[head.group(1)] = role
            gates[name] = pins
    return gates


def write_models(args):
    output = Path(args.output)
    reads = " ".join(f"read_liberty -ignore_miss_func {path};" for path in args.liberty)
    subprocess.run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr {output}"], check=True)
    text = output.read_text()
    modeled = set(MODULE_NAME.findall(text))

    extra = []
    for name, pins in sorted(clock_gates(args.liberty).items()):
        if name not in modeled:
            extra.append(clock_gate_model(name, pins))
            modeled.add(name)

    instances, _ = parse_netlist(args.netlist)
    missing = {}
    for cell, pins in instances.values():
        if cell not in modeled and cell not in args.macro:
            missing.setdefault(cell, []).append(pins)
    for cell, uses in sorted(missing.items()):
        if any(uses):
            sys.exit(f"scan_shift: no model for {cell}, which the netlist connects")
        extra.append(f"module {cell};\nendmodule\n")

    output.write_text(text + "\n" + "\n".join(extra))
    print(f"models: {len(modeled)} cells from Liberty and clock gates, {len(missing)} without function")


# CHAIN TRACING
# Each chain is followed backwards from its scan output, through buffers,
# inverters and lockup latches, from each scan flop's QN to its SI, until it
# reaches its scan input.
def pin_directions(models):
    directions = {}
    for match in MODULE.finditer(read_text(models)):
        name, _, body = match.groups()
        directions[name] = {pin: kind for kind, _, _, pin in DECLARATION.findall(body)}
    return directions


def trace_chains(args):
    instances, ports = parse_netlist(args.netlist)
    directions = pin_directions(args.models)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if directions.get(cell, {}).get(pin) == "output":
                drivers[net] = (name, pin)

    scan_flops = {name for name, (cell, _) in instances.items()
                  if SCAN_FLOP.match(cell) and not name.lstrip("\\").startswith(SPARE_PREFIX)}
    on_chain = set()
    faults = []
    lines = []
    plusargs = []
    for chain in range(args.chains):
        start = f"scan_in[{chain}]"
        net = f"scan_out[{chain}]"
        flops = latches = inversions = 0
        seen = set()
        while True:
            if net == start:
                break
            if net in ports and ports[net] == "input":
                faults.append(f"chain {chain}: reaches {net}, not {start}")
                break
            if net not in drivers or net in seen:
                faults.append(f"chain {chain}: broken at net {net} after {flops} flops")
                break
            seen.add(net)
            name, pin = drivers[net]
            cell, pins = instances[name]
            if SCAN_FLOP.match(cell) and pin == "QN":
                flops += 1
                inversions += 1
                on_chain.add(name)
                net = pins.get("SI", "")
            elif LATCH.match(cell):
                latches += 1
                net = pins.get("D", "")
            elif BUFFER.match(cell):
                net = pins.get("A", "")
            elif INVERTER.match(cell):
                inversions += 1
                net = pins.get("A", "")
            else:
                faults.append(f"chain {chain}: net {net} is driven by {name} ({cell}.{pin})")
                break
        lines.append(f"chain {chain} flops {flops} latches {latches} inversions {inversions}")
        plusargs.append(f"+length{chain}={flops} +invert{chain}={inversions % 2}")

    off_chain = scan_flops - on_chain
    if off_chain:
        example = ", ".join(name.lstrip("\\") for name in sorted(off_chain)[:5])
        faults.append(f"{len(off_chain)} scan flops are on no chain, such as {example}")

    report = "\n".join(lines + [f"scan flops {len(scan_flops)} on chains {len(on_chain)}"])
    print(report)
    Path(args.output).write_text(report + "\n")
    Path(args.plusargs).write_text(" ".join(plusargs) + "\n")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Cell models and scan chain tracing for the shift simulation.")
    commands = parser.add_subparsers(dest="command", required=True)

    copy = commands.add_parser("netlist", help="copy a netlist for simulation")
    copy.add_argument("netlist")
    copy.add_argument("output")

    models = commands.add_parser("models", help="write Verilog models of the cells that a netlist uses")
    models.add_argument("--netlist", required=True)
    models.add_argument("--output", required=True)
    models.add_argument("--macro", action="append", default=[])
    models.add_argument("liberty", nargs="+")

    chains = commands.add_parser("chains", help="trace each scan chain from its output back to its input")
    chains.add_argument("--netlist", required=True)
    chains.add_argument("--models", required=True)
    chains.add_argument("--chains", type=int, default=8)
    chains.add_argument("--output", required=True)
    chains.add_argument("--plusargs", required=True, help="file for the bench's chain lengths and polarities")

    args = parser.parse_args()
    if args.command == "netlist":
        copy_netlist(args)
    elif args.command == "models":
        write_models(args)
    else:
        trace_chains(args)


if __name__ == "__main__":
    main()
