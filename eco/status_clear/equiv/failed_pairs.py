#!/usr/bin/env python3
"""Names the paired signals behind the assertions that a SymbiYosys run of the miter failed."""

import argparse
import pathlib
import re
import sys


def pair_names(design):
    text = design.read_text()
    cells = re.findall(r"^  cell (\S+) (\S+)\n(.*?)^  end\n", text, re.S | re.M)

    compared = {}
    for kind, _, body in cells:
        if kind != "$eqx":
            continue
        output = re.search(r"connect \\Y (\S+)", body).group(1)
        gold = re.search(r"connect \\A (.+)", body).group(1).strip()
        width = int(re.search(r"parameter \\A_WIDTH (\d+)", body).group(1))
        compared[output] = (gold, width)

    pairs = {}
    for kind, name, body in cells:
        if kind != "$assert":
            continue
        condition = re.search(r"connect \\A (\S+)", body).group(1)
        if condition in compared:
            gold, width = compared[condition]
            signal = re.sub(r"_gold\b", "", re.sub(r"\\u_equiv\.", "", gold))
            pairs[name.lstrip("\\")] = (signal, width)
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=pathlib.Path, help="SymbiYosys work folder")
    args = parser.parse_args()

    design = args.run / "model" / "design.il"
    if not design.exists():
        print(f"ERROR no miter model in {args.run}, the run stopped before the proof")
        return 2

    status = (args.run / "status").read_text().split()[0] if (args.run / "status").exists() else "NONE"
    pairs = pair_names(design)
    if not pairs:
        print(f"ERROR no paired assertions in {args.run}/model/design.il")
        return 2

    # The base case checks one step after the other and stops at the first that fails
    failed = {}
    step = "?"
    for line in (args.run / "logfile.txt").read_text().splitlines():
        match = re.search(r"basecase: .*Checking assertions in step (\d+)", line)
        if match:
            step = match.group(1)
        match = re.search(r"basecase: .*Assert failed in status_clear_miter: (\S+)", line)
        if match:
            failed[match.group(1)] = (step, pairs.get(match.group(1), (match.group(1), 0))[0])

    bits = sum(width for _, width in pairs.values())
    print(f"status {status}, {len(pairs)} paired signals, {bits} bits")
    for step, signal in sorted(failed.values()):
        print(f"unequal at step {step}: {signal}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
