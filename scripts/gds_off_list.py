#!/usr/bin/env python3
"""Lists the cell placements of a layout whose kit cell is off the restricted cell list (run with $PYTHON_EXE)."""

import argparse
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

MACROS = {"RM_IHPSG13_1P_64x64_c2_bm_bist"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", type=Path, help="GDS, OASIS or GDS2 text")
    parser.add_argument("--cells", type=Path, default=Path("build/cells/allowed.txt"))
    parser.add_argument("--top", default="acs_core")
    args = parser.parse_args()

    if not args.cells.is_file() or not args.layout.is_file():
        print(f"gds_off_list: FAIL cannot read {args.cells if not args.cells.is_file() else args.layout}")
        sys.exit(2)
    allowed = {line.strip() for line in args.cells.read_text().splitlines() if line.strip() and not line.startswith("#")}

    layout = db.Layout()
    try:
        layout.read(str(args.layout))
    except RuntimeError as error:
        print(f"gds_off_list: FAIL cannot read {args.layout}: {error}")
        sys.exit(2)
    top = layout.cell(args.top)
    if top is None:
        print(f"gds_off_list: FAIL {args.layout} has no cell {args.top}")
        sys.exit(2)

    # Placements anywhere below the top, counted by cell name
    placed = Counter()
    for index in top.called_cells():
        placed[layout.cell(index).name] += 0
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size()
    kit = {name: count for name, count in placed.items() if name.startswith("sg13g2_")}
    off = {name: count for name, count in kit.items() if name not in allowed}
    other = sorted(name for name in placed if not name.startswith("sg13g2_") and name not in MACROS)

    for name, count in sorted(off.items()):
        print(f"gds_off_list: off-list {name} ({count} placed in {args.top})")
    print(f"gds_off_list: {sum(kit.values())} kit cell placements of {len(kit)} cells, {len(off)} off-list cells, "
          f"{sum(placed[name] for name in MACROS)} macros, {len(other)} other cells (vias and the like)")
    if off:
        print(f"gds_off_list: FAIL {args.layout}")
        sys.exit(1)
    print(f"gds_off_list: PASS {args.layout}")


if __name__ == "__main__":
    main()
