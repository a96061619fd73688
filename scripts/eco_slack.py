#!/usr/bin/env python3
"""Setup slack of the worst path through each cell that an ECO added, against a floor."""

import argparse
import sys
from pathlib import Path


def stop(message):
    print(f"eco_slack: ERROR {message}")
    sys.exit(2)


def read_lines(path):
    if not path.is_file():
        stop(f"cannot read {path}")
    return [line.split() for line in path.read_text().splitlines() if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slack", type=Path, help="report of the ECO: cell name, then slack in ns or 'none'")
    parser.add_argument("--cells", type=Path, required=True, help="cells of the ECO: name, cell, x, y")
    parser.add_argument("--min", type=float, required=True, help="lowest setup slack allowed, ns")
    args = parser.parse_args()

    cells = []
    for fields in read_lines(args.cells):
        if len(fields) != 4:
            stop(f"{args.cells}: cannot read line '{' '.join(fields)}'")
        cells.append(fields[0])
    if not cells:
        stop(f"{args.cells} lists no cell")

    slack = {}
    for fields in read_lines(args.slack):
        if len(fields) != 2:
            stop(f"{args.slack}: cannot read line '{' '.join(fields)}'")
        name, value = fields
        if value == "none":
            slack[name] = None
            continue
        try:
            slack[name] = float(value)
        except ValueError:
            stop(f"{args.slack}: cannot read slack '{value}' of {name}")

    failures = 0
    for name in cells:
        value = slack.get(name)
        if value is None:
            print(f"FAIL {name}: no slack in the report")
            failures += 1
        elif value < args.min:
            print(f"FAIL {name}: setup slack {value:.3f} ns, below {args.min}")
            failures += 1
    timed = [slack[name] for name in cells if slack.get(name) is not None]
    worst = f"{min(timed):.3f} ns" if timed else "none"
    if failures:
        print(f"eco_slack: FAIL {failures} of {len(cells)} cells, worst setup slack {worst}")
        sys.exit(1)
    print(f"eco_slack: PASS {len(cells)} cells, worst setup slack {worst}, floor {args.min} ns")


if __name__ == "__main__":
    main()
