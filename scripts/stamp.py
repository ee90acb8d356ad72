#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Write a stage's input stamp, and touch it only when the "
        "content of the inputs has changed.")
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("inputs", nargs="*", type=pathlib.Path)
    parser.add_argument("--text", action="append", default=[],
                        help="a setting or tool version that the stage depends on")
    args = parser.parse_args()

    lines = [f"text {hashlib.sha256(text.encode()).hexdigest()} {text}" for text in args.text]
    for path in args.inputs:
        if not path.is_file():
            sys.exit(f"stamp: missing input {path}")
        lines.append(f"file {hashlib.sha256(path.read_bytes()).hexdigest()} {path}")
    content = "\n".join(lines) + "\n"

    if args.stamp.is_file() and args.stamp.read_text() == content:
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(content)


if __name__ == "__main__":
    main()
