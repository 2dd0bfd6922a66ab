#!/usr/bin/env python3
"""Print one part of a design file's bench for the project's shell checks.

usage: bench_design.py DESIGN.json KEY
KEY is runs (one run's plusargs a line), period (the first clock's period in ns),
rtl (the design's file patterns), bench (the bench's include options and files) or
top (the bench's top module). Exits 1 on an unknown key or an empty answer.
"""
import json
import sys


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 1
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    bench = design["bench"]
    key = sys.argv[2]
    if key == "runs":
        lines = bench["plusargs"]
    elif key == "period":
        lines = [str(design["clocks"][0]["period_ns"])]
    elif key == "rtl":
        lines = design["files"]
    elif key == "bench":
        lines = ["+incdir+" + path for path in bench["inc"]] + bench["files"]
    elif key == "top":
        lines = [bench["top"]]
    else:
        print(f"unknown key {key}", file=sys.stderr)
        return 1
    if not lines:
        print(f"{key}: nothing in {sys.argv[1]}", file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
