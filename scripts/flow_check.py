#!/usr/bin/env python3
import re
import sys

CHECKS = [
    ("unconstrained endpoint", re.compile(r"unconstrained endpoint", re.I)),
    ("unconstrained port", re.compile(r"missing set_(input|output)_delay")),
    ("unclocked register", re.compile(r"unclocked register", re.I)),
    ("constraint that matches nothing",
     re.compile(r"\[WARNING STA-\d+\].*(not found|does nothing|no valid objects)")),
    ("failed check", re.compile(r"^FAIL ")),
    ("tool error", re.compile(r"\[ERROR |^Error: ")),
]

# Spare flops have their clock pins tied low, so the timer lists them as
# unclocked. The warning passes only where it lists spare flops alone.
UNCLOCKED = re.compile(r"There are (\d+) unclocked register/latch pins")
SPARE_CLOCK = re.compile(r"^\s+spare_\d+_\d+_flop/CLK$")


def spares_only(pins, count):
    return len(pins) == count and all(SPARE_CLOCK.match(pin) for pin in pins)


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: flow_check.py CHECK_LOG [STAGE_LOG...]")
    faults = []
    for name in sys.argv[1:]:
        with open(name, errors="replace") as log:
            lines = log.readlines()
        for number, line in enumerate(lines, 1):
            unclocked = UNCLOCKED.search(line)
            if unclocked and spares_only(lines[number:number + int(unclocked.group(1))], int(unclocked.group(1))):
                print(f"{name}:{number}: {unclocked.group(1)} spare flops, clock pins tied by design")
                continue
            for label, pattern in CHECKS:
                if pattern.search(line):
                    faults.append(f"{name}:{number}: {label}: {line.strip()}")

    # A check that stopped early has not judged the layout.
    with open(sys.argv[1], errors="replace") as log:
        if "flow check: done" not in log.read():
            faults.append(f"{sys.argv[1]}: the check did not run to its end")

    for fault in faults:
        print(fault)
    if faults:
        print(f"flow check: FAIL, {len(faults)} faults")
        sys.exit(1)
    print("flow check: pass")


if __name__ == "__main__":
    main()
