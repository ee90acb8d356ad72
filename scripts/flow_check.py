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


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: flow_check.py CHECK_LOG [STAGE_LOG...]")
    faults = []
    for name in sys.argv[1:]:
        with open(name, errors="replace") as log:
            for number, line in enumerate(log, 1):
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
