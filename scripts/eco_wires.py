#!/usr/bin/env python3
"""Sorts the nets of a routed ECO database by how their wires differ from the start database's."""

import argparse
import re
import sys
from pathlib import Path


def stop(message):
    print(f"eco_wires: ERROR {message}")
    sys.exit(2)


def read_nets(path):
    """Routed segments of each regular net in a DEF, as a set of strings."""
    if not path.is_file():
        stop(f"cannot read {path}")
    text = path.read_text()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        stop(f"{path} has no NETS section")
    nets = {}
    for block in text[start:end].split(";\n"):
        block = block.strip()
        if not block.startswith("- "):
            continue
        name = block.split()[1]
        routed = block.find("+ ROUTED")
        segments = set()
        if routed >= 0:
            for segment in re.split(r"\n\s*NEW ", block[routed + len("+ ROUTED"):]):
                segments.add(" ".join(segment.split()))
        nets[name] = segments
    if not nets:
        stop(f"{path} has no nets")
    return nets


def centre_lines(segments):
    """The same segments without their taper keywords, which only say which rule's width they take."""
    return {re.sub(r"\bTAPERRULE \S+ |\bTAPER ", "", segment) for segment in segments}


def points(segment):
    """Corner points of a DEF route segment, with '*' taking the previous point's coordinate."""
    found = []
    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)", segment):
        if segment.find("RECT") >= 0 and found:
            break
        previous = found[-1] if found else (None, None)
        found.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
    return found


def bounds(segment_sets):
    xs = []
    ys = []
    for segments in segment_sets:
        for segment in segments:
            for x, y in points(segment):
                xs.append(x)
                ys.append(y)
    return (min(xs), min(ys), max(xs), max(ys)) if xs else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", type=Path, help="DEF of the start database")
    parser.add_argument("routed", type=Path, help="DEF after the ECO's route")
    parser.add_argument("--touched", type=Path, required=True, help="nets whose pins the ECO changed, one a line")
    parser.add_argument("--restore", type=Path, required=True, help="out: nets written again with the same centre lines")
    parser.add_argument("--rerouted", type=Path, required=True, help="out: nets that the router routed again")
    parser.add_argument("--margin-um", type=float, default=20.0, help="reach of the touched nets' wires, um")
    args = parser.parse_args()

    if not args.touched.is_file():
        stop(f"cannot read {args.touched}")
    touched = {line.strip().replace("\\", "") for line in args.touched.read_text().splitlines() if line.strip()}
    start = read_nets(args.start)
    routed = read_nets(args.routed)

    # DEF escapes the brackets of flat names
    def plain(name):
        return name.replace("\\", "")

    # A net that the router changed only away from every wire of the touched nets was routed again for
    # a reason of its own, not to make room, so the start database's wire can come back there
    margin = int(args.margin_um * 1000)
    touched_boxes = [bounds([[segment]]) for name, segments in routed.items() if plain(name) in touched
                     for segment in segments]
    touched_boxes = [box for box in touched_boxes if box is not None]
    if touched and not touched_boxes:
        stop("the touched nets have no wires")

    def near_touched(box):
        return any(box[0] <= other[2] + margin and box[2] >= other[0] - margin and
                   box[1] <= other[3] + margin and box[3] >= other[1] - margin for other in touched_boxes)

    restore = []
    rerouted = []
    for name, segments in routed.items():
        if plain(name) in touched:
            continue
        if name not in start:
            stop(f"net {plain(name)} is new but not among the touched nets")
        if segments == start[name]:
            continue
        changed = centre_lines(segments) ^ centre_lines(start[name])
        if not changed:
            restore.append(name)
            continue
        boxes = [bounds([[segment]]) for segment in changed]
        if all(box is not None and not near_touched(box) for box in boxes):
            box = bounds([changed])
            print(f"eco_wires: {plain(name)} changed only at {box[0] / 1000:.1f} {box[1] / 1000:.1f} "
                  f"{box[2] / 1000:.1f} {box[3] / 1000:.1f} um, over {args.margin_um} um from the touched nets")
            restore.append(name)
        else:
            rerouted.append(name)
    missing = [plain(name) for name in start if name not in routed and plain(name) not in touched]
    if missing:
        stop(f"{len(missing)} nets of the start database are gone, first {missing[0]}")

    args.restore.write_text("".join(f"{name}\n" for name in sorted(restore)))
    args.rerouted.write_text("".join(f"{name}\n" for name in sorted(rerouted)))
    print(f"eco_wires: {len(touched)} nets touched, {len(rerouted)} more routed again by the router, "
          f"{len(restore)} to be restored from the start database")


if __name__ == "__main__":
    main()
