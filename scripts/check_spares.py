#!/usr/bin/env python3
"""Holds the spare cells of a placed or final database of acs_core to the spare-cell targets."""

import argparse
import json
import math
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM = "RM_IHPSG13_1P_64x64_c2_bm_bist"

MIN_SPARES = 600
MAX_AREA_SHARE = 0.025
REACH = 150.0
RESERVE_DISTANCE = 200.0
RESERVE_CELLS = 100
RESERVE_AND_NAND = 70
RESERVE_FLOPS = 4
FLOP_TIES = ["D", "SCD", "SCE", "CLK", "RESET_B"]

FLOP = re.compile(r"^sg13g2_s?df")
AND_NAND = re.compile(r"^sg13g2_n?and2_\d+$")
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")
# Cells that the cell list removes, named again so that a stale list cannot let them through
REMOVED = re.compile(r"^sg13g2_(buf_1|inv_1|dlygate\w*|nand4_\w+|nor4_\w+|a221oi_\w+)$")
NOT_LOGIC = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
NOT_LOGIC_NAME = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
SUPPLY = {"POWER", "GROUND"}
PLACED = {"PLACED", "FIRM", "LOCKED", "COVER"}

DEFINITIONS = f"""
definitions:
  spare cell      an instance named PREFIX<group>_<n> (PREFIX from the plan); its tie cells are
                  PREFIX<group>_tie<k> and drive the net PREFIX<group>_tie<k>_lo
  spare count     spare cells without their tie cells, at least {MIN_SPARES}
  spare area      spare cells and their tie cells, at most {100 * MAX_AREA_SHARE}% of the core's cell area
  core cell area  standard cells that are neither spares, their tie cells, fillers, tap cells nor
                  decaps, macros excluded; the share with macros included is printed, not judged
  group centre    mean of the centres of the group's cells, tie cells included
  distance        Euclidean, from a cell's centre to a group's centre
  group reach     every logic cell within {REACH:.0f} um of a group that holds every kind of the plan's
                  group list at its count; logic cells are CORE cells other than spares, tie cells,
                  fillers, taps, antenna cells and decaps
  reserve         spare cells whose centre lies within {RESERVE_DISTANCE:.0f} um of the plan's fence (0 inside it):
                  at least {RESERVE_CELLS}, of them at least {RESERVE_AND_NAND} two-input AND or NAND gates and {RESERVE_FLOPS} flip-flops
  survival        with --placed: every spare and tie cell of the placed database is in this database
                  with the same master, origin and orientation, in --netlist by name and cell, and in
                  --gds as a placement of that cell at that origin and orientation
exit status: 0 pass, 1 a miss, 2 the check could not run
"""

failures = []


def report(ok, name, detail):
    print(f"check_spares: {'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def note(text):
    print(f"check_spares: NOTE {text}")


def stop(message):
    print(f"check_spares: ERROR {message}")
    sys.exit(2)


def first(items):
    return f", first {items[0]}" if items else ""


def dump_database(path, lefs, prefix, dump):
    if not path.is_file():
        stop(f"cannot read database {path}")
    environment = dict(os.environ, ACS_CHECK_INPUT=str(path), ACS_CHECK_DUMP=str(dump), ACS_CHECK_LEFS=" ".join(lefs),
                       ACS_CHECK_PREFIX=prefix)
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(ROOT / "scripts/spares_dump.tcl")]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=1200)
    except (OSError, subprocess.TimeoutExpired) as error:
        stop(f"openroad did not run on {path}: {error}")
    lines = dump.read_text().splitlines() if dump.is_file() else []
    if result.returncode != 0 or not lines or lines[-1] != "end":
        sys.stdout.write(result.stdout[-3000:] + result.stderr[-3000:])
        stop(f"openroad could not read {path}")
    return lines


def parse(lines):
    data = {"regions": defaultdict(list), "insts": {}, "pins": defaultdict(list), "nets": {}, "loads": defaultdict(list),
            "ports": defaultdict(list), "chain_cells": set()}
    for line in lines[:-1]:
        fields = line.split()
        kind = fields[0]
        try:
            if kind == "core":
                data["core"] = [float(value) for value in fields[1:5]]
            elif kind == "region":
                data["regions"][fields[1]].append([float(value) for value in fields[2:6]])
            elif kind == "inst":
                name, master, cell_kind, orient, status = fields[1:6]
                box = [float(value) for value in fields[6:10]]
                origin = (float(fields[10]), float(fields[11]))
                size = (float(fields[12]), float(fields[13]))
                data["insts"][name] = {"master": master, "kind": cell_kind, "orient": orient, "status": status, "box": box,
                                       "origin": origin, "size": size, "dont_touch": fields[14] == "1"}
            elif kind == "pin":
                inst, pin, io, signal, net = fields[1:6]
                data["pins"][inst].append((pin, io, signal, None if net == "-" else net))
            elif kind == "net":
                data["nets"][fields[1]] = {"signal": fields[2], "special": fields[3] == "1", "dont_touch": fields[4] == "1"}
            elif kind == "load":
                data["loads"][fields[1]].append((fields[2], fields[3], fields[4]))
            elif kind == "port":
                data["ports"][fields[1]].append((fields[2], fields[3]))
            elif kind == "chain_cell":
                data["chain_cells"].add(bare(fields[2]))
            else:
                raise ValueError(kind)
        except (ValueError, IndexError):
            stop(f"unparsed line in the database dump: {line}")
    if "core" not in data:
        stop("the database dump has no core")
    return data


def bare(name):
    return name.replace("\\", "")


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def centre(box):
    return ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)


def box_distance(point, box):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return math.hypot(dx, dy)


def read_plan(path):
    try:
        plan = json.loads(path.read_text())
        group = {master: int(count) for master, count in plan["group"]}
        reserve = {master: int(count) for master, count in plan["reserve"]["cells"]}
        return plan, group, reserve
    except (OSError, ValueError, KeyError, TypeError) as error:
        stop(f"cannot read the spare plan {path}: {error}")


def sort_spares(data, prefix, tie_master):
    """Spare and tie cells by group, and the names that follow neither pattern."""
    pattern = re.compile(rf"^{re.escape(prefix)}([A-Za-z0-9]+)_(?:tie(\d+)|(\d+))$")
    spares = {}
    ties = {}
    odd = []
    for name, inst in data["insts"].items():
        if not name.startswith(prefix):
            continue
        match = pattern.match(name)
        if not match:
            odd.append(f"{name} does not follow {prefix}<group>_<n> or {prefix}<group>_tie<k>")
        elif match.group(2) is not None:
            ties[name] = match.group(1)
            if inst["master"] != tie_master:
                odd.append(f"{name} is {inst['master']}, the plan's tie cell is {tie_master}")
        else:
            spares[name] = match.group(1)
            if TIE.match(inst["master"]):
                odd.append(f"{name} is a tie cell ({inst['master']}) with a spare's name")
    return spares, ties, odd


def drivers(data, net):
    found = [f"{inst}/{pin}" for inst, pin, io in data["loads"].get(net, []) if io in ("OUTPUT", "INOUT")]
    found += [f"port {port}" for port, io in data["ports"].get(net, []) if io in ("INPUT", "INOUT")]
    return found


def check_names_and_ties(data, spares, ties, odd, plan):
    report(not odd, "names", f"{len(spares)} spare and {len(ties)} tie cells, {len(odd)} other {plan['prefix']}* names" + first(odd))

    # Each tie cell drives its own net, and only inputs of its group's spares
    fanout = int(plan["tie_fanout"])
    wrong = []
    for tie, group in sorted(ties.items()):
        outputs = [net for pin, io, signal, net in data["pins"][tie] if io == "OUTPUT"]
        if len(outputs) != 1 or outputs[0] is None:
            wrong.append(f"{tie} drives no net")
            continue
        net = outputs[0]
        if net != f"{tie}_lo":
            wrong.append(f"{tie} drives {net}, expected {tie}_lo")
        loads = [(inst, pin) for inst, pin, io in data["loads"][net] if inst != tie]
        strangers = [f"{inst}/{pin}" for inst, pin in loads if spares.get(inst) != group]
        if strangers:
            wrong.append(f"{net} also drives {strangers[0]}, outside group {group}'s spares")
        if len(loads) > fanout:
            wrong.append(f"{net} has {len(loads)} loads, the plan allows {fanout}")
        if data["ports"].get(net):
            wrong.append(f"{net} reaches port {data['ports'][net][0][0]}")
        if len(drivers(data, net)) != 1:
            wrong.append(f"{net} has {len(drivers(data, net))} drivers")
    report(ties and not wrong, "tie cells", f"{len(ties)} {plan['tie']} cells, each on its own net with up to {fanout} inputs of its "
           f"group's spares; {len(wrong)} problems" + first(wrong))


def check_counts(data, spares, ties, plan):
    kinds = Counter(data["insts"][name]["master"] for name in spares)
    for master, count in sorted(kinds.items()):
        print(f"check_spares: kind {master} {count}")
    print(f"check_spares: kind {plan['tie']} (tie cells) {len(ties)}")
    report(len(spares) >= MIN_SPARES, "spare count", f"{len(spares)} spare cells, tie cells not counted, target at least {MIN_SPARES}")

    spare_area = sum(area(data["insts"][name]["box"]) for name in spares)
    tie_area = sum(area(data["insts"][name]["box"]) for name in ties)
    cells = 0.0
    macros = 0.0
    for name, inst in data["insts"].items():
        if inst["kind"] == "BLOCK":
            macros += area(inst["box"])
        elif name.startswith(plan["prefix"]) or inst["kind"] in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST") \
                or re.match(r"^sg13g2_(fill|decap)", inst["master"]):
            continue
        else:
            cells += area(inst["box"])
    if cells <= 0:
        report(False, "spare area", "the database has no core cell area")
        return
    share = (spare_area + tie_area) / cells
    report(share <= MAX_AREA_SHARE, "spare area",
           f"{spare_area + tie_area:.0f} um2 (spares {spare_area:.0f}, tie cells {tie_area:.0f}) is {100 * share:.2f}% of the core's "
           f"cell area {cells:.0f} um2 (spares {100 * spare_area / cells:.2f}%), target at most {100 * MAX_AREA_SHARE}%; "
           f"with the macros' {macros:.0f} um2 counted {100 * (spare_area + tie_area) / (cells + macros):.2f}%")


def group_centres(data, spares, ties):
    members = defaultdict(list)
    for name, group in list(spares.items()) + list(ties.items()):
        members[group].append(centre(data["insts"][name]["box"]))
    return {group: (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
            for group, points in members.items()}


def check_groups(data, spares, ties, plan, group_plan, reserve_plan, centres):
    """Group contents against the plan, then the reach of the complete groups."""
    fence = plan["reserve"]["fence"]
    boxes = data["regions"].get(fence, [])
    contents = defaultdict(Counter)
    for name, group in spares.items():
        contents[group][data["insts"][name]["master"]] += 1

    # The reserve groups are the ones that hold more than a plain group; there must be as many as the
    # plan gives, each within the reserve's reach of the fence
    reserve_groups = sorted(group for group in centres if sum(contents[group].values()) > sum(group_plan.values()))
    wanted = int(plan["reserve"]["groups"])
    far = []
    if boxes:
        far = [group for group in reserve_groups if box_distance(centres[group], boxes[0]) > RESERVE_DISTANCE]
    note(f"the reserve lies in groups {', '.join(reserve_groups) or 'none'}, the plan has {wanted}"
         + (f", {len(far)} farther than {RESERVE_DISTANCE:.0f} um from fence {fence}" if far else ""))
    tie_counts = Counter(ties.values())
    complete = []
    wrong = []
    for group in sorted(centres, key=lambda g: [int(n) for n in re.findall(r"\d+", g)] or [0]):
        expected = Counter(group_plan)
        if group in reserve_groups:
            expected.update(reserve_plan)
        held = contents[group]
        lacking = [f"{master} {held[master]} of {count}" for master, count in expected.items() if held[master] < count]
        extra = [f"{master} {held[master] - expected[master]} more" for master in held if held[master] > expected[master]]
        if all(held[master] >= count for master, count in group_plan.items()):
            complete.append(group)
        if lacking or extra:
            wrong.append(f"{group} lacks {', '.join(lacking)}" if lacking else f"{group} has {', '.join(extra)}")
        x, y = centres[group]
        status = "; ".join(filter(None, [("lacks " + ", ".join(lacking)) if lacking else "", ("extra " + ", ".join(extra)) if extra else ""]))
        print(f"check_spares: group {group} at {x:.1f} {y:.1f} um: {sum(held.values())} spares, {tie_counts[group]} tie cells"
              + (" (reserve)" if group in reserve_groups else "") + (f", {status}" if status else ""))
    if len(reserve_groups) != wanted or far or not boxes:
        wrong.append(f"{len(reserve_groups)} reserve groups, {len(far)} far from fence {fence}, the plan has {wanted}"
                     + ("" if boxes else f", and the database has no region {fence}"))
    report(centres and not wrong, "group contents",
           f"{len(centres)} groups, {len(complete)} hold every kind of the plan, {len(wrong)} differ from the plan" + first(wrong))

    logic = [(name, centre(inst["box"])) for name, inst in data["insts"].items()
             if inst["kind"].startswith("CORE") and inst["kind"] not in NOT_LOGIC and not name.startswith(plan["prefix"])
             and not TIE.match(inst["master"]) and not NOT_LOGIC_NAME.match(inst["master"]) and inst["status"] in PLACED]
    if not logic or not complete:
        report(False, "group reach", f"{len(logic)} logic cells, {len(complete)} complete groups")
        return reserve_groups
    points = [centres[group] for group in complete]
    worst = (-1.0, None, None)
    beyond = []
    for name, (x, y) in logic:
        distance, index = min((math.hypot(x - gx, y - gy), i) for i, (gx, gy) in enumerate(points))
        if distance > REACH:
            beyond.append((distance, name))
        if distance > worst[0]:
            worst = (distance, name, complete[index])
    beyond.sort(reverse=True)
    report(not beyond, "group reach",
           f"{len(logic)} logic cells, {len(beyond)} farther than {REACH:.0f} um from a complete group's centre; "
           f"worst {bare(worst[1])} at {worst[0]:.1f} um from {worst[2]}")
    return reserve_groups


def check_reserve(data, spares, plan):
    fence = plan["reserve"]["fence"]
    boxes = data["regions"].get(fence, [])
    if not boxes:
        report(False, "reserve", f"the database has no region {fence} for {plan['reserve']['unit']}")
        return
    near = [name for name, group in spares.items()
            if min(box_distance(centre(data["insts"][name]["box"]), box) for box in boxes) <= RESERVE_DISTANCE]
    and_nand = [name for name in near if AND_NAND.match(data["insts"][name]["master"])]
    flops = [name for name in near if FLOP.match(data["insts"][name]["master"])]
    groups = sorted({spares[name] for name in near})
    ok = len(near) >= RESERVE_CELLS and len(and_nand) >= RESERVE_AND_NAND and len(flops) >= RESERVE_FLOPS
    report(ok, "reserve",
           f"{len(near)} spare cells within {RESERVE_DISTANCE:.0f} um of fence {fence} ({plan['reserve']['unit']}), in {len(groups)} groups, "
           f"{len(and_nand)} two-input AND or NAND, {len(flops)} flip-flops; target at least {RESERVE_CELLS}, "
           f"{RESERVE_AND_NAND} and {RESERVE_FLOPS}")


def check_cells(data, spares, ties, plan, allowed):
    used = Counter(data["insts"][name]["master"] for name in list(spares) + list(ties))
    planned = set(dict(plan["group"])) | set(dict(plan["reserve"]["cells"])) | {plan["tie"]}
    off = sorted(master for master in set(used) | planned if master not in allowed or REMOVED.match(master))
    report(used and not off, "cells", f"{len(used)} masters among spares and tie cells, {len(off)} off the restricted list"
           + (f": {', '.join(f'{master} ({used[master]} placed)' for master in off)}" if off else ""))


def check_pins(data, spares, ties):
    """Inputs on a tie cell of their own group, outputs open."""
    counts = Counter()
    examples = defaultdict(list)
    outputs = 0
    driving = []
    for name, group in sorted(spares.items()):
        for pin, io, signal, net in data["pins"][name]:
            if signal in SUPPLY:
                continue
            where = f"{name}/{pin}"
            if io == "OUTPUT":
                outputs += 1
                if net is None:
                    continue
                others = [f"{inst}/{other}" for inst, other, _ in data["loads"][net] if (inst, other) != (name, pin)]
                others += [f"port {port}" for port, _ in data["ports"][net]]
                if others:
                    driving.append(f"{where} drives {net} to {others[0]}" + (f" and {len(others) - 1} more" if len(others) > 1 else ""))
                continue
            if net is None:
                verdict = "floating"
            elif data["nets"][net]["signal"] in SUPPLY or data["nets"][net]["special"]:
                verdict = "on a supply net"
            else:
                sources = drivers(data, net)
                source_inst = sources[0].split("/")[0] if len(sources) == 1 else None
                if not sources:
                    verdict = "floating"
                elif source_inst is not None and ties.get(source_inst) == group:
                    verdict = "tied"
                else:
                    verdict = "on another net"
            counts[verdict] += 1
            if verdict != "tied":
                examples[verdict].append(f"{where} ({net or 'no net'})")
    inputs = sum(counts.values())
    problems = [f"{counts[v]} {v} (first {examples[v][0]})" for v in ("floating", "on a supply net", "on another net") if counts[v]]
    report(inputs > 0 and not problems, "inputs",
           f"{counts['tied']} of {inputs} spare inputs on a tie cell of their group" + (", " + ", ".join(problems) if problems else ""))
    report(outputs > 0 and not driving, "outputs", f"{outputs} spare outputs, {len(driving)} drive a net" + first(driving))
    return counts


def check_flops(data, spares, ties, chain_cells, chain_source):
    flops = sorted(name for name in spares if FLOP.match(data["insts"][name]["master"]))
    untied = []
    for name in flops:
        pins = {pin: net for pin, io, signal, net in data["pins"][name]}
        for pin in FLOP_TIES:
            net = pins.get(pin)
            source = drivers(data, net) if net else []
            if net is None or len(source) != 1 or ties.get(source[0].split("/")[0]) != spares[name]:
                untied.append(f"{name}/{pin} on {net or 'no net'}")
    report(flops and not untied, "flip-flops tied off",
           f"{len(flops)} spare flip-flops, {len(untied)} of their {', '.join(FLOP_TIES)} pins not on a tie cell of the group" + first(untied))

    listed = [name for name in flops if bare(name) in chain_cells]
    recorded = [name for name in flops if bare(name) in data["chain_cells"]]
    report(flops and not listed and not recorded, "flip-flops outside the chains",
           f"{len(listed)} in the chain list {chain_source}, {len(recorded)} in the database's scan chain records "
           f"({len(data['chain_cells'])} cells)" + first(listed + recorded))


def check_fixed(data, spares, ties, is_def):
    loose = [f"{name} {data['insts'][name]['status']}" for name in sorted(list(spares) + list(ties))
             if data["insts"][name]["status"] not in ("FIRM", "LOCKED")]
    touchable = [name for name in sorted(list(spares) + list(ties)) if not data["insts"][name]["dont_touch"]]
    if is_def:
        note("a DEF carries no dont_touch marks, so only the placement status is judged")
        touchable = []
    report(spares and not loose and not touchable, "fixed",
           f"{len(loose)} spare and tie cells not FIRM or LOCKED, {len(touchable)} without dont_touch" + first(loose + touchable))


def check_supplies(data, spares, ties):
    """Every supply pin of a spare or tie cell on a supply net of its kind; global_connect skips dont_touch cells."""
    open_pins = []
    for name in sorted(list(spares) + list(ties)):
        for pin, io, signal, net in data["pins"][name]:
            if signal not in ("POWER", "GROUND"):
                continue
            if net is None or data["nets"].get(net, {}).get("signal") != signal:
                open_pins.append(f"{name}/{pin} ({net or 'no net'})")
    report(spares and not open_pins, "supplies",
           f"{len(open_pins)} supply pins of spare and tie cells not on a supply net" + first(open_pins))


def netlist_instances(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    found = {}
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match:
            found[bare(match.group(2))] = match.group(1)
    return found


# Orientation of a DEF or database placement as a GDS rotation and mirror
ORIENTS = {"R0": (0, False), "R90": (1, False), "R180": (2, False), "R270": (3, False),
           "MX": (0, True), "MXR90": (1, True), "MY": (2, True), "MYR90": (3, True)}


def gds_placements(path, top_name):
    try:
        import klayout.db as db
    except ImportError:
        stop(f"cannot read {path}: this Python ({sys.executable}) has no klayout module; run with $PYTHON_EXE")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        stop(f"{path} has no cell {top_name}")
    placed = set()
    for instance in top.each_inst():
        trans = instance.dcplx_trans
        if instance.is_regular_array() or trans.is_mag() or not trans.is_ortho():
            continue
        rotation = round(trans.angle / 90.0) % 4
        placed.add((instance.cell.name, rotation, trans.is_mirror(), round(trans.disp.x * 1000), round(trans.disp.y * 1000)))
    return placed


def expected_placement(inst):
    """GDS rotation, mirror and offset (nm) of a cell placed with its LEF origin at the lower left."""
    rotation, mirror = ORIENTS[inst["orient"]]
    width, height = inst["size"]
    corners = [(0.0, 0.0), (width, 0.0), (0.0, height), (width, height)]
    moved = []
    for x, y in corners:
        if mirror:
            y = -y
        for _ in range(rotation):
            x, y = -y, x
        moved.append((x, y))
    left = min(x for x, y in moved)
    bottom = min(y for x, y in moved)
    x0, y0 = inst["origin"]
    return (inst["master"], rotation, mirror, round((x0 - left) * 1000), round((y0 - bottom) * 1000))


def check_survival(data, placed, prefix, netlist, gds, top):
    before = {name: inst for name, inst in placed["insts"].items() if name.startswith(prefix)}
    after = {name: inst for name, inst in data["insts"].items() if name.startswith(prefix)}
    missing = sorted(name for name in before if name not in after)
    sized = sorted(f"{name} {before[name]['master']} now {after[name]['master']}" for name in before
                   if name in after and after[name]["master"] != before[name]["master"])
    moved = sorted(f"{name} from {before[name]['origin']} {before[name]['orient']} to {after[name]['origin']} {after[name]['orient']}"
                   for name in before if name in after and
                   (math.dist(after[name]["origin"], before[name]["origin"]) > 0.0005 or after[name]["orient"] != before[name]["orient"]))
    added = sorted(name for name in after if name not in before)
    report(before and not (missing or sized or moved or added), "survival in the database",
           f"{len(before)} spare and tie cells at placement: {len(missing)} missing, {len(sized)} of another master, "
           f"{len(moved)} moved or turned, {len(added)} new {prefix}* cells" + first(missing + sized + moved + added))

    if not netlist.is_file():
        stop(f"cannot read netlist {netlist}")
    instances = netlist_instances(netlist)
    absent = sorted(name for name in before if bare(name) not in instances)
    other = sorted(f"{name} is {instances[bare(name)]}" for name in before
                   if bare(name) in instances and instances[bare(name)] != before[name]["master"])
    report(before and not absent and not other, "survival in the netlist",
           f"{len(before)} spare and tie cells, {len(absent)} not in {netlist.name}, {len(other)} of another cell" + first(absent + other))

    if not gds.is_file():
        stop(f"cannot read GDS {gds}")
    shapes = gds_placements(gds, top)
    lost = sorted(f"{name} ({before[name]['master']} {before[name]['orient']} at {before[name]['origin']})"
                  for name in before if expected_placement(before[name]) not in shapes)
    report(before and not lost, "survival in the GDS",
           f"{len(before)} spare and tie cells, {len(lost)} without a placement of their cell at their origin and orientation" + first(lost))


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=DEFINITIONS, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("database", type=Path, help="placed or final .odb, or a .def")
    parser.add_argument("--plan", type=Path, default=ROOT / "flow/spare_plan.json")
    parser.add_argument("--cells", type=Path, default=ROOT / "build/cells/allowed.txt", help="restricted cell list")
    parser.add_argument("--chains", type=Path, help="scan chain list (the flow's or a report_dft_plan report)")
    parser.add_argument("--placed", type=Path, help="the placed .odb that a final database is compared with")
    parser.add_argument("--netlist", type=Path, help="final netlist, with --placed")
    parser.add_argument("--gds", type=Path, help="final GDS, with --placed (needs the klayout module)")
    parser.add_argument("--top", default="acs_core")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for a DEF (default: the kit's)")
    args = parser.parse_args()
    if args.placed and not (args.netlist and args.gds):
        stop("--placed needs --netlist and --gds")
    if (args.netlist or args.gds) and not args.placed:
        stop("--netlist and --gds need --placed")

    plan, group_plan, reserve_plan = read_plan(args.plan)
    prefix = plan["prefix"]
    if not args.cells.is_file():
        stop(f"cannot read the cell list {args.cells}")
    allowed = {line.strip() for line in args.cells.read_text().splitlines() if line.strip() and not line.startswith("#")}
    chain_cells = set()
    chain_source = "(none given)"
    if args.chains:
        sys.path.insert(0, str(ROOT / "scripts"))
        from scan_shift import read_chains
        try:
            chains = read_chains(args.chains)
        except SystemExit:
            stop(f"cannot read the chain list {args.chains}")
        chain_cells = {bare(cell) for chain in chains for cell in chain["cells"]}
        chain_source = f"{args.chains.name} ({len(chains)} chains, {len(chain_cells)} cells)"

    lefs = args.lef
    if not lefs and args.database.suffix != ".odb":
        kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
        lefs = [str(kit / "sg13g2_stdcell/lef/sg13g2_tech.lef"), str(kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"),
                str(kit / f"sg13g2_sram/lef/{SRAM}.lef")]
    with tempfile.TemporaryDirectory() as work:
        data = parse(dump_database(args.database, lefs, prefix, Path(work) / "database.txt"))
        placed = parse(dump_database(args.placed, lefs, prefix, Path(work) / "placed.txt")) if args.placed else None
    print(f"check_spares: {args.database}, plan {args.plan.name}: groups of {sum(group_plan.values())} cells, "
          f"reserve of {sum(reserve_plan.values())} beside fence {plan['reserve']['fence']}")

    spares, ties, odd = sort_spares(data, prefix, plan["tie"])
    check_names_and_ties(data, spares, ties, odd, plan)
    check_counts(data, spares, ties, plan)
    centres = group_centres(data, spares, ties)
    check_groups(data, spares, ties, plan, group_plan, reserve_plan, centres)
    check_reserve(data, spares, plan)
    check_cells(data, spares, ties, plan, allowed)
    check_pins(data, spares, ties)
    if not args.chains:
        note("no chain list given; the spare flip-flops are held to the database's own chain records only")
    check_flops(data, spares, ties, chain_cells, chain_source)
    check_fixed(data, spares, ties, args.database.suffix != ".odb")
    check_supplies(data, spares, ties)
    if placed:
        check_survival(data, placed, prefix, args.netlist, args.gds, args.top)
    else:
        note("survival not judged on this database: it needs --placed, --netlist and --gds of a final database")

    if failures:
        print(f"check_spares: FAIL {len(failures)} misses on {args.database}")
        sys.exit(1)
    print(f"check_spares: PASS {args.database}")


if __name__ == "__main__":
    main()
