#!/usr/bin/env python3
"""Holds the area of hold buffers under 8% of the standard-cell area, with and without the spare cells, from a database or a repair log."""

import argparse
import fnmatch
import os
import re
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from check_placed import PHYSICAL_KINDS, SPARE_PREFIX, area, dump_database, parse  # noqa: E402

LIMIT = 0.08
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
SRAM = "RM_IHPSG13_1P_64x64_c2_bm_bist"


def stop(message):
    print(f"hold_buffers: FAIL {message}")
    sys.exit(1)


def lef_area(lef, macro):
    text = lef.read_text()
    match = re.search(rf"MACRO {re.escape(macro)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        stop(f"{lef} has no size for {macro}")
    return float(match.group(1)) * float(match.group(2))


def from_database(path, patterns):
    with tempfile.TemporaryDirectory() as work:
        data = parse(dump_database(path, [], Path(work)))
    cells = [inst for inst in data["insts"] if inst[2] != "BLOCK" and inst[2] not in PHYSICAL_KINDS]
    hold = [inst for inst in cells if any(fnmatch.fnmatchcase(inst[0].split("/")[-1], pattern) for pattern in patterns)]
    spares = [inst for inst in cells if inst[0].startswith(SPARE_PREFIX)]
    return (sum(area(inst[5]) for inst in hold), sum(area(inst[5]) for inst in cells), len(hold), "measured",
            sum(area(inst[5]) for inst in spares), f"{len(spares)} spare and tie cells")


SPARE_LINE = re.compile(r"^acs spares: .* ([\d.]+) um2, the reserve", re.M)


def from_log(path, buffer, macros, spare_area):
    # The log gives the count of inserted buffers and the design area with the macros, so the
    # buffer area assumes the named buffer for every one of them
    if not path.is_file():
        stop(f"cannot read log {path}")
    text = path.read_text(errors="replace")
    counts = [int(value) for value in re.findall(r"Inserted (\d+) hold buffers", text)]
    areas = re.findall(r"Design area ([\d.]+) u(?:m)?\^2", text)
    if not areas:
        stop(f"{path} has no 'Design area' line")
    if not counts and "No hold violations found" not in text:
        stop(f"{path} has no hold repair line")
    cell_area = float(areas[-1]) - macros * lef_area(KIT / f"sg13g2_sram/lef/{SRAM}.lef", SRAM)
    unit = lef_area(KIT / "sg13g2_stdcell/lef/sg13g2_stdcell.lef", buffer)

    # A repair log has no line on the spares, so their area comes from the option or the placement's line
    if spare_area is None:
        spares = SPARE_LINE.findall(text)
        if not spares:
            stop(f"{path} has no 'acs spares:' line; --spare-area gives the spare cells' area (0 for a flow without them)")
        spare_area = float(spares[-1])
        source = "the spares of the placement's line"
    else:
        source = "the spares given by --spare-area"
    return sum(counts) * unit, cell_area, sum(counts), f"estimated as {buffer}", spare_area, source


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input", type=Path, help=".odb, or the log of a hold repair")
    # The resizer's hold buffers, and the ECO's own before endpoints and input ports
    parser.add_argument("--pattern", nargs="+", default=["hold*", "eco_hold_*", "eco_port_hold_*"],
                        help="instance names of hold buffers")
    parser.add_argument("--buffer", default="sg13g2_buf_2", help="buffer assumed for a log")
    parser.add_argument("--macros", type=int, default=8, help="SRAMs inside a log's design area")
    parser.add_argument("--spare-area", type=float, help="area of the spare and tie cells inside a log's design area (um2)")
    args = parser.parse_args()

    if args.input.suffix == ".odb":
        if not args.input.is_file():
            stop(f"cannot read {args.input}")
        hold, cells, count, how, spare_area, spares = from_database(args.input, args.pattern)
    else:
        hold, cells, count, how, spare_area, spares = from_log(args.input, args.buffer, args.macros, args.spare_area)

    # The bar holds with the spares in the cell area and without them
    passed = True
    for total, label in ((cells, "cells with the spares"), (cells - spare_area, f"cells without {spares} ({spare_area:.0f} um2)")):
        if total <= 0:
            stop(f"no standard-cell area ({label})")
        share = hold / total
        verdict = "PASS" if share < LIMIT else "FAIL"
        passed = passed and share < LIMIT
        print(f"hold_buffers: {verdict} {count} hold buffers, {hold:.0f} um2 ({how}) of {total:.0f} um2 {label}, "
              f"{100 * share:.2f}% against {100 * LIMIT:.0f}%")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
