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


def read_table(path, kinds):
    """{kind: {key: value}} of a tab-separated file of flow/views_boundary.tcl, views_liberty.tcl or views_drivers.tcl."""
    found = {kind: {} for kind in kinds}
    widths = dict(load=3, check=6, delay=6, driver=5)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"view_fixup: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if fields[0] not in kinds or len(fields) != widths[fields[0]]:
                raise ValueError
            found[fields[0]][tuple(fields[1:-1])] = float(fields[-1])
        except ValueError:
            sys.exit(f"view_fixup: unparsed line {number} in {path}: {line}")
    for kind, values in found.items():
        if not values:
            sys.exit(f"view_fixup: {path} has no {kind} lines")
    return found


def interpolate(index, values, x):
    """The table at x, linear between points and beyond the ends as OpenSTA reads a 1D table."""
    for low in range(len(index) - 1):
        if x <= index[low + 1] or low == len(index) - 2:
            break
    x0, x1 = index[low], index[low + 1]
    return values[low] + (values[low + 1] - values[low]) * (x - x0) / (x1 - x0)


def numbers(line):
    return [float(value) for value in re.search(r'"([^"]*)"', line).group(1).split(",")]


def derate_arc(pin, lines, timing, side):
    """One timing() group of pin with its check or clock-to-output values derated."""
    text = "".join(lines)
    clock = re.search(r'related_pin : "([^"]+)"', text)
    kind = re.search(r"timing_type : (\w+);", text).group(1)
    if kind in ("min_clock_tree_path", "max_clock_tree_path"):
        return lines, 0
    checks = dict(setup_rising="setup", recovery_rising="setup", hold_rising="hold")
    if not clock or (kind not in checks and kind != "rising_edge"):
        sys.exit(f"view_fixup: {pin} has a {kind} arc, which the derating does not cover")
    clock = clock.group(1)

    def lookup(table, key, what):
        if key not in timing[table]:
            sys.exit(f"view_fixup: no {what} for {' '.join(key)}")
        return timing[table][key]

    out = []
    moved = 0
    index = None
    group = None
    for line in lines:
        opened = re.match(r"\s*(rise|fall)_(constraint|transition)\(|\s*cell_(rise|fall)\(", line)
        if opened:
            group = (opened.group(1) or opened.group(3), "delay" if opened.group(3) else opened.group(2))
        if "index_1(" in line:
            index = numbers(line)
        if "values(" in line and group and group[1] in ("constraint", "delay"):
            edge = group[0]
            values = numbers(line)
            # The model's arc plus its nominal slack is the budget less the uncertainty, so the derated
            # slack with the outside drivers gives the arc, once the driver delays that the chip will
            # count into the view's pins are taken back out
            if group[1] == "constraint":
                check = checks[kind]
                key = (pin, clock, edge, check)
                shift = lookup("nominal", key, "underated slack") - lookup("derated", key, "derated slack")
                if check == "setup":
                    shift += lookup("driver", (clock, "rise", "min"), "driver delay")
                    shift -= lookup("driver", (pin, edge, "max"), "driver delay")
                else:
                    shift += lookup("driver", (pin, edge, "min"), "driver delay")
                    shift -= lookup("driver", (clock, "rise", "max"), "driver delay")
            else:
                wanted = "max" if side == "late" else "min"
                arrival = lookup("delay", (pin, clock, edge, wanted), "derated arrival")
                arrival -= lookup("driver", (clock, "rise", wanted), "driver delay")
                shift = arrival - interpolate(index, values, lookup("load", (pin,), "load"))
            values = [value + shift for value in values]
            line = re.sub(r'"[^"]*"', '"' + ",".join(f"{value:.5f}" for value in values) + '"', line)
            moved += 1
        out.append(line)
    return out, moved


def derate(text, timing, side):
    """Every check and clock-to-output arc of the view, derated as sign-off times the block."""
    lines = text.splitlines(keepends=True)
    out = []
    pin = None
    arc = None
    depth = 0
    moved = 0
    for line in lines:
        opened = re.match(r'\s*pin\("([^"]+)"\)', line)
        if opened:
            pin = opened.group(1)
        if arc is None and re.match(r"\s*timing\(\)\s*\{", line):
            arc, depth = [], 0
        if arc is None:
            out.append(line)
            continue
        arc.append(line)
        depth += line.count("{") - line.count("}")
        if depth == 0:
            lines_out, count = derate_arc(pin, arc, timing, side)
            out.extend(lines_out)
            moved += count
            arc = None
    return "".join(out), moved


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

    # The early view is read for min delays beside the late one, so it needs a library name of its own
    boundary = read_table(args.boundary, ("load", "check", "delay"))
    timing = dict(load=boundary["load"], derated=boundary["check"], delay=boundary["delay"],
                  nominal=read_table(args.nominal, ("check",))["check"],
                  driver=read_table(args.drivers, ("driver",))["driver"])
    text, moved = derate(text, timing, args.side)
    if args.side == "early":
        text, count = re.subn(r"^library \((\w+)\)", r"library (\1_early)", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"view_fixup: no library name in {args.liberty}")
    open(args.out, "w").write(text)
    print(f"view_fixup: {args.out}: {args.side} view, {moved} tables derated, supplies {' '.join(SUPPLIES)} "
          f"at {nominal.group(1)} V")


def fix_spef(args):
    """The extraction's SPEF with '/' as its divider and every '/' of a flat name escaped."""
    out = []
    section = None
    escaped = 0
    with open(args.spef) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("*DIVIDER"):
                if line.split()[1:] != ["|"]:
                    sys.exit(f"view_fixup: {args.spef} line {number}: divider {line.split()[1:]}, expected |")
                line = "*DIVIDER /\n"
            elif line.startswith("*NAME_MAP") or line.startswith("*PORTS") or line.startswith("*D_NET"):
                section = line.split()[0]
            if section == "*NAME_MAP" and line.startswith("*") and "/" in line:
                index, name = line.rstrip("\n").split(" ", 1)
                line = f"{index} {name.replace('/', chr(92) + '/')}\n"
                escaped += 1
            elif section in ("*PORTS", "*D_NET") and "/" in line:
                sys.exit(f"view_fixup: {args.spef} line {number} names a '/' outside the name map: {line.strip()}")
            out.append(line)
    if section is None:
        sys.exit(f"view_fixup: {args.spef} has no name map, ports or nets")
    open(args.out, "w").writelines(out)
    print(f"view_fixup: {args.out}: divider /, {escaped} names with '/' escaped")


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
    liberty.add_argument("--boundary", required=True)
    liberty.add_argument("--nominal", required=True)
    liberty.add_argument("--drivers", required=True)
    liberty.add_argument("--side", choices=("late", "early"), required=True)
    liberty.add_argument("--out", required=True)
    spef = commands.add_parser("spef")
    spef.add_argument("spef")
    spef.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "lef":
        fix_lef(args)
    elif args.command == "spef":
        fix_spef(args)
    else:
        fix_liberty(args)


if __name__ == "__main__":
    main()
