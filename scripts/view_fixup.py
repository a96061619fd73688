#!/usr/bin/env python3
"""Completes the LEF and Liberty views that OpenROAD writes of the final database."""

import argparse
import re
import sys
from collections import defaultdict

SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}


def cell_antennas(paths):
    """{(macro, pin): (gate um2, diff um2)} from the cells' LEFs, the largest figure over layers."""
    areas = defaultdict(lambda: [0.0, 0.0])
    macro = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[:1] in (["ANTENNAGATEAREA"], ["ANTENNADIFFAREA"]):
                index = 0 if words[0] == "ANTENNAGATEAREA" else 1
                areas[macro, pin][index] = max(areas[macro, pin][index], float(words[1]))
    return areas


def fix_lef(args):
    cells = cell_antennas(args.cell_lef)
    ports = defaultdict(lambda: [0.0, 0.0])
    for line in open(args.ports):
        port, macro, pin = line.split()
        gate, diff = cells[macro, pin]
        ports[port][0] += gate
        ports[port][1] += diff

    # TopMetal1 obstructions of the exact abstract, the strap ends outside the supply pins
    exact_top = []
    layer = None
    in_obs = False
    for line in open(args.exact):
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obs and layer == "TopMetal1" and words[:1] == ["RECT"]:
            exact_top.append(line)
        elif words[:1] == ["END"]:
            in_obs = False

    out = []
    supplies = {}
    pin = None
    in_obs = False
    layer = None
    for line in open(args.blocked):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif pin and words[:1] == ["USE"]:
            if words[1] in ("POWER", "GROUND"):
                supplies[pin] = set()
            elif pin in ports:
                gate, diff = ports[pin]
                out.append(line)
                if diff > 0:
                    out.append(f"    ANTENNADIFFAREA {diff:.4f} ;\n")
                if gate > 0:
                    out.append("    ANTENNAMODEL OXIDE1 ;\n")
                    out.append(f"    ANTENNAGATEAREA {gate:.4f} ;\n")
                continue
        elif pin in supplies and words[:1] == ["LAYER"]:
            supplies[pin].add(words[1])
        elif pin and words[:2] == ["END", pin]:
            pin = None
        elif words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obs and words[:1] == ["END"]:
            if exact_top:
                out.append("    LAYER TopMetal1 ;\n")
                out.extend(exact_top)
            in_obs = False
            layer = None
        if layer in ("TopMetal1", "TopMetal2"):
            continue
        out.append(line)

    for name in SUPPLIES:
        if supplies.get(name) != {"TopMetal1"}:
            sys.exit(f"view_fixup: supply pin {name} is not on TopMetal1 alone in {args.blocked}: {supplies.get(name)}")
    open(args.out, "w").writelines(out)
    print(f"view_fixup: {args.out}: {len(ports)} signal pins with antenna areas, supplies "
          f"{' '.join(sorted(supplies))}, {len(exact_top)} TopMetal1 obstructions")


def fix_liberty(args):
    text = open(args.liberty).read()
    nominal = re.search(r"^  nom_voltage\s*:\s*([0-9.]+)\s*;\n", text, re.M)
    if not nominal:
        sys.exit(f"view_fixup: no nom_voltage in {args.liberty}")
    maps = "".join(f"  voltage_map ({name}, {nominal.group(1) if kind == 'primary_power' else '0.0'});\n"
                   for name, kind in SUPPLIES.items())
    text = text[:nominal.end()] + maps + text[nominal.end():]

    # write_timing_model gives the supply ports as plain inputs
    for name, kind in SUPPLIES.items():
        pattern = r'    pin\("%s"\) \{\n      direction : input;\n      capacitance : [0.]+;\n    \}\n' % name
        replacement = f'    pg_pin("{name}") {{\n      pg_type : {kind};\n      voltage_name : {name};\n    }}\n'
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            sys.exit(f"view_fixup: supply pin {name} not found as a plain input in {args.liberty}")
    open(args.out, "w").write(text)
    print(f"view_fixup: {args.out}: supplies {' '.join(SUPPLIES)} at {nominal.group(1)} V")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef")
    lef.add_argument("--blocked", required=True)
    lef.add_argument("--exact", required=True)
    lef.add_argument("--ports", required=True)
    lef.add_argument("--cell-lef", nargs="+", required=True)
    lef.add_argument("--out", required=True)
    liberty = commands.add_parser("liberty")
    liberty.add_argument("liberty")
    liberty.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "lef":
        fix_lef(args)
    else:
        fix_liberty(args)


if __name__ == "__main__":
    main()
