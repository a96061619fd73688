#!/usr/bin/env python3
"""Prints the path of least slack from an OpenSTA report_checks report, for run records."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path)
    parser.add_argument("--header", action="append", default=[], help="comment line to print first")
    args = parser.parse_args()

    try:
        text = args.report.read_text()
    except OSError as error:
        print(f"worst_path: cannot read {args.report}: {error}", file=sys.stderr)
        sys.exit(2)

    # Each path runs from its Startpoint line to its slack line
    paths = re.findall(r"^Startpoint:.*?^\s+-?\d+\.\d+\s+slack \((?:MET|VIOLATED)\)\s*$", text, re.M | re.S)
    if not paths:
        print(f"worst_path: no path with a slack line in {args.report}", file=sys.stderr)
        sys.exit(2)
    slack = lambda path: float(re.search(r"^\s+(-?\d+\.\d+)\s+slack", path, re.M).group(1))
    worst = min(paths, key=slack)

    for line in args.header:
        print(f"# {line}")
    print(worst)


if __name__ == "__main__":
    main()
