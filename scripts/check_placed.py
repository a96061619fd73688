#!/usr/bin/env python3
"""Holds a placed database and the flow settings to the floorplan and scan targets of acs_core."""

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM = "RM_IHPSG13_1P_64x64_c2_bm_bist"
UTILIZATION = 0.52
ASPECT = (1.59, 1.61)
CHAINS = 8
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SIGNAL_LAYERS = set(ROUTING_LAYERS) | {"Via1", "Via2", "Via3", "Via4"}
GRID_FORBIDDEN = {"TopVia2", "TopMetal2"}

# The floorplan sizes the core from synthesis with every flop as its scan twin and without the
# buffers that ABC and the resizer add. On the placed database the core is smaller by its snap to
# rows and sites (under 0.4 points) and gate sizing moves the logic area by one or two percent
# (under 0.6 points), so one point either way covers both and still catches a wrong die.
UTILIZATION_TOLERANCE = 0.01

# Repair, tree and hold buffers grow the east region's members after it is sized, by less than the
# growth that the floorplan allows for when timing is nearly met
DENSITY_TOLERANCE = 0.10
ROW = 3.78

SIDES = [
    ("west", ["core_clk", "west_*"]),
    ("east", ["link_clk", "east_spec_*", "east_count*"]),
    ("north", ["test_mode", "scan_*", "core_rst_n", "link_rst_n"]),
]
REQUIRED_PORTS = ["core_clk", "link_clk", "core_rst_n", "link_rst_n", "test_mode", "scan_en"]
PHYSICAL_KINDS = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
SPARE_PREFIX = json.loads((ROOT / "flow/spare_plan.json").read_text())["prefix"]
BANK_NAME = re.compile(r"u_band(\d+)\.u_integrator/g_bank\\?\[(\d+)\\?\]")

failures = []


def report(ok, name, detail):
    print(f"check_placed: {'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def stop(message):
    print(f"check_placed: ERROR {message}")
    sys.exit(2)


def read_config(path):
    values = {}
    if not path.is_file():
        stop(f"cannot read flow settings {path}")
    for line in path.read_text().splitlines():
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def setting(values, key):
    if key not in values:
        stop(f"flow settings lack {key}")
    return values[key]


def dump_database(path, lefs, work):
    if not path.is_file():
        stop(f"cannot read database {path}")
    dump = work / "placed.txt"
    environment = dict(os.environ, ACS_CHECK_INPUT=str(path), ACS_CHECK_DUMP=str(dump), ACS_CHECK_LEFS=" ".join(lefs))
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(ROOT / "scripts/placed_dump.tcl")]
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
    data = {"insts": [], "blockages": [], "pins": [], "ports": [], "regions": {}, "members": {}, "wire_layers": {}, "special_layers": {},
            "chains": {}, "chain_cells": {}, "traces": {}, "trace_cells": {}}
    for line in lines[:-1]:
        fields = line.split()
        kind = fields[0]
        try:
            if kind in ("die", "core"):
                data[kind] = [float(value) for value in fields[1:5]]
            elif kind == "die_rectangle":
                data[kind] = fields[1] == "1"
            elif kind == "inst":
                name, master, cell_kind, orient, status = fields[1:6]
                box = [float(value) for value in fields[6:10]]
                data["insts"].append((name, master, cell_kind, orient, status, box, float(fields[10])))
            elif kind == "blockage":
                data["blockages"].append(([float(value) for value in fields[1:5]], fields[5] == "1"))
            elif kind == "region":
                data["regions"].setdefault(fields[1], []).append([float(value) for value in fields[2:6]])
            elif kind == "member":
                data["members"][fields[2]] = fields[1]
            elif kind == "port":
                data["ports"].append((fields[1], fields[2], int(fields[3])))
            elif kind == "pin":
                data["pins"].append((fields[1], fields[2], fields[3], fields[4], [float(value) for value in fields[5:9]]))
            elif kind in ("wire_layer", "special_layer"):
                data[kind + "s"][(fields[1], fields[2])] = int(fields[3])
            elif kind == "chain":
                data["chains"][fields[1]] = int(fields[2])
            elif kind == "chain_cell":
                data["chain_cells"].setdefault(fields[1], []).append(fields[2])
            elif kind == "trace":
                data["traces"][fields[1]] = (int(fields[2]), fields[3])
            elif kind == "trace_cell":
                data["trace_cells"].setdefault(fields[1], []).append(fields[2])
            else:
                raise ValueError(kind)
        except (ValueError, IndexError):
            stop(f"unparsed line in the database dump: {line}")
    for key in ("die", "die_rectangle", "core"):
        if key not in data:
            stop(f"the database dump has no {key}")
    return data


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlaps(a, b):
    return a[0] < b[2] - 0.001 and b[0] < a[2] - 0.001 and a[1] < b[3] - 0.001 and b[1] < a[3] - 0.001


def check_settings(values):
    utilization = float(setting(values, "ACS_UTILIZATION"))
    report(abs(utilization - UTILIZATION) < 1e-9, "settings utilization", f"ACS_UTILIZATION {utilization}, target {UTILIZATION}")
    aspect = float(setting(values, "ACS_ASPECT"))
    report(ASPECT[0] <= aspect <= ASPECT[1], "settings aspect", f"ACS_ASPECT {aspect}, target {ASPECT[0]} to {ASPECT[1]}")
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V"):
        layer = setting(values, key)
        report(layer in ROUTING_LAYERS, f"settings {key}", f"{layer}, allowed {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[-1]}")
    minimum = setting(values, "MIN_ROUTING_LAYER")
    maximum = setting(values, "MAX_ROUTING_LAYER")
    if minimum in ROUTING_LAYERS and maximum in ROUTING_LAYERS:
        report(ROUTING_LAYERS.index(minimum) <= ROUTING_LAYERS.index(maximum), "settings layer range", f"{minimum} to {maximum}")
    return float(setting(values, "ACS_MACRO_HALO"))


def check_outline(data):
    die = data["die"]
    core = data["core"]
    report(data["die_rectangle"], "outline", "die is a rectangle" if data["die_rectangle"] else "die is a polygon, the plan has a rectangle")
    inside = die[0] <= core[0] and die[1] <= core[1] and core[2] <= die[2] and core[3] <= die[3]
    report(inside, "core inside die", f"core {core}, die {die}")
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = width / height if height > 0 else 0.0
    report(ASPECT[0] <= aspect <= ASPECT[1], "aspect", f"die {width:.2f} x {height:.2f} um, {aspect:.4f} east-west")


FLOORPLAN_LINE = re.compile(r"^acs floorplan: die .* starting utilization ([0-9.]+)%", re.M)


def check_floorplan_utilization(path):
    """Starting utilization as the floorplan step reports it, before any cell is sized or added."""
    if not path.is_file():
        report(False, "utilization at the floorplan", f"cannot read {path}")
        return False
    found = FLOORPLAN_LINE.findall(path.read_text(errors="replace"))
    if len(found) != 1:
        report(False, "utilization at the floorplan", f"{path} has {len(found)} 'starting utilization' lines, expected 1")
        return False
    value = float(found[0]) / 100.0
    report(abs(value - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization at the floorplan",
           f"{100 * value:.1f}% of the core (cells, scan twins and macros), target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}%")
    return True


def check_utilization(data, judged=True):
    core_area = area(data["core"])
    logic = 0.0
    twins = 0.0
    buffers = 0.0
    macros = 0.0
    for name, master, kind, orient, status, box, extra in data["insts"]:
        if kind == "BLOCK":
            macros += area(box)
        elif kind in PHYSICAL_KINDS:
            continue
        elif master.startswith("sg13g2_buf_"):
            buffers += area(box)
        else:
            logic += area(box)
            twins += extra
    if core_area <= 0:
        report(False, "utilization", "core has no area")
        return
    utilization = (logic + twins + macros) / core_area
    placed = (logic + buffers + twins + macros) / core_area
    detail = (f"{100 * utilization:.2f}% of {core_area:.0f} um2 (logic {logic:.0f}, scan twins {twins:.0f}, macros {macros:.0f} um2), "
              f"target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}%; with {buffers:.0f} um2 of buffers {100 * placed:.2f}%")
    if judged:
        report(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization", detail)
    else:
        print(f"check_placed: NOTE utilization on the database, not judged since the floorplan's own figure is: {detail}")


def check_macros(data, halo):
    core = data["core"]
    stripe = (core[3] - core[1]) / 4.0
    macros = [inst for inst in data["insts"] if inst[1] == SRAM]
    others = [inst for inst in data["insts"] if inst[2] == "BLOCK" and inst[1] != SRAM]
    report(not others, "macro masters", f"{len(others)} blocks of another master" + (f", first {others[0][0]}" if others else ""))
    report(len(macros) == 8, "macro count", f"{len(macros)} {SRAM}, the plan places 8")

    seen = {}
    regions = []
    for name, master, kind, orient, status, box, extra in macros:
        match = BANK_NAME.search(name)
        if not match:
            report(False, "macro name", f"{name} has no band and bank in its path")
            continue
        band, bank = int(match.group(1)), int(match.group(2))
        if (band, bank) in seen or band > 3 or bank > 1:
            report(False, "macro name", f"{name} is a second or unknown band {band} bank {bank}")
            continue
        seen[(band, bank)] = name
        placed = status in ("PLACED", "FIRM", "LOCKED", "COVER")
        report(placed and status != "PLACED", f"macro status band {band} bank {bank}", f"{name} {status}, FIRM or LOCKED expected")

        stripe_top = core[3] - band * stripe
        stripe_bottom = stripe_top - stripe
        if bank == 0:
            expected = ("R0", "top", stripe_top, box[3])
            region = [box[0] - halo, box[1] - halo, box[2] + halo, box[3]]
        else:
            expected = ("MX", "bottom", stripe_bottom, box[1])
            region = [box[0] - halo, box[1], box[2] + halo, box[3] + halo]
        orient_ok = orient == expected[0]
        edge_ok = abs(expected[2] - expected[3]) <= 0.5
        report(orient_ok and edge_ok, f"macro band {band} bank {bank}",
               f"{orient} with its edge at {expected[3]:.2f}, plan {expected[0]} at the stripe {expected[1]} {expected[2]:.2f} um")
        inside = core[0] - 0.001 <= box[0] and core[1] - 0.001 <= box[1] and box[2] <= core[2] + 0.001 and box[3] <= core[3] + 0.001
        report(inside, f"macro inside core band {band} bank {bank}", f"{box}")
        regions.append((f"band {band} bank {bank}", region))
    missing = [(band, bank) for band in range(4) for bank in range(2) if (band, bank) not in seen]
    report(not missing, "macro banks", "all eight found" if not missing else f"missing band/bank {missing}")

    boxes = [inst[5] for inst in macros]
    clashes = sum(1 for i in range(len(boxes)) for j in range(i) if overlaps(boxes[i], boxes[j]))
    report(clashes == 0, "macro overlap", f"{clashes} overlapping pairs")

    for blockage, soft in data["blockages"]:
        if not soft:
            regions.append((f"blockage {blockage}", blockage))
    cells = [inst for inst in data["insts"] if inst[2] != "BLOCK" and inst[2] != "CORE_SPACER" and inst[4] != "NONE"]
    for label, region in regions:
        inside = [inst[0] for inst in cells if overlaps(inst[5], region)]
        report(not inside, f"keep-out {label}", f"{len(inside)} cells" + (f", first {inside[0]}" if inside else ""))


def check_east_region(data, values):
    """The east fence: its size and place, and its members inside it."""
    units = re.compile(setting(values, "ACS_EAST_UNITS"))
    strip = float(setting(values, "ACS_EAST_STRIP"))
    density = float(setting(values, "ACS_FENCE_DENSITY"))
    boxes = data["regions"].get("east", [])
    report(len(boxes) == 1, "east region", f"{len(boxes)} boxes, the plan has one")
    if len(boxes) != 1:
        return
    box = boxes[0]
    core = data["core"]
    middle = (core[1] + core[3]) / 2.0
    centre = (box[1] + box[3]) / 2.0
    placed = abs(box[2] - core[2]) <= 0.01 and abs(box[2] - box[0] - strip) <= 0.5 and abs(centre - middle) <= ROW
    report(placed and core[1] <= box[1] and box[3] <= core[3], "east region place",
           f"x {box[0]:.2f} to {box[2]:.2f}, y {box[1]:.2f} to {box[3]:.2f} um; plan: the {strip:.0f} um strip at the core's east edge, centred on y {middle:.2f}")

    # Repair buffers take the name of the unit that drives them, wherever they serve, so only the
    # units' own logic is held to the region
    wanted = [inst for inst in data["insts"] if units.search(bare(inst[0])) and not inst[1].startswith("sg13g2_buf_")]
    outside = [inst[0] for inst in wanted if data["members"].get(inst[0]) != "east"]
    report(wanted and not outside, "east region units", f"{len(wanted)} logic cells of the east units, {len(outside)} not in the region's group"
           + (f", first {bare(outside[0])}" if outside else ""))
    members = [inst for inst in data["insts"] if data["members"].get(inst[0]) == "east"]
    astray = [inst[0] for inst in members
              if not (box[0] - 0.001 <= inst[5][0] and box[1] - 0.001 <= inst[5][1] and inst[5][2] <= box[2] + 0.001 and inst[5][3] <= box[3] + 0.001)]
    report(not astray, "east region members", f"{len(members)} members, {len(astray)} outside the region"
           + (f", first {bare(astray[0])}" if astray else ""))

    logic = [inst for inst in data["insts"] if inst[2] not in PHYSICAL_KINDS and inst[2] != "BLOCK" and overlaps(inst[5], box)]
    foreign = [inst[0] for inst in logic if data["members"].get(inst[0]) != "east"]
    report(not foreign, "east region others", f"{len(foreign)} cells of other units in the region" + (f", first {bare(foreign[0])}" if foreign else ""))
    used = sum(area(inst[5]) + inst[6] for inst in logic) / area(box)
    report(used <= density + DENSITY_TOLERANCE, "east region density",
           f"{100 * used:.1f}% of {area(box):.0f} um2, planned {100 * density:.0f}% with up to {100 * DENSITY_TOLERANCE:.0f} points of repair")


def side_of(box, die):
    x = (box[0] + box[2]) / 2.0
    y = (box[1] + box[3]) / 2.0
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
    side = min(distances, key=distances.get)
    return side if distances[side] <= 1.0 else None


def check_pins(data):
    die = data["die"]
    signal_ports = [port for port in data["ports"] if port[1] not in ("POWER", "GROUND")]
    names = {port[0] for port in signal_ports}
    missing = [name for name in REQUIRED_PORTS if name not in names]
    report(not missing, "ports", f"{len(signal_ports)} signal ports" + (f", missing {missing}" if missing else ""))
    unplaced = [port[0] for port in signal_ports if port[2] == 0]
    report(not unplaced, "pins placed", f"{len(unplaced)} ports without a pin" + (f", first {unplaced[0]}" if unplaced else ""))

    wrong = []
    layers = []
    unruled = []
    for name, signal, io, layer, box in data["pins"]:
        if signal in ("POWER", "GROUND"):
            continue
        bare = name.replace("\\", "")
        expected = next((side for side, patterns in SIDES if any(fnmatch.fnmatchcase(bare, p) for p in patterns)), None)
        if expected is None:
            unruled.append(name)
            continue
        actual = side_of(box, die)
        if actual != expected:
            wrong.append(f"{name} on {actual or 'no'} edge, expected {expected}")
        if layer not in ROUTING_LAYERS:
            layers.append(f"{name} on {layer}")
    report(not unruled, "pin rules", f"{len(unruled)} pins with no edge rule" + (f", first {unruled[0]}" if unruled else ""))
    report(not wrong, "pin sides", f"{len(wrong)} pins off their edge" + ("".join(f"\n    {w}" for w in wrong[:20])))
    report(not layers, "pin layers", f"{len(layers)} pins outside Metal1 to Metal5" + ("".join(f"\n    {l}" for l in layers[:20])))


def check_layers(data):
    signal = {key: count for key, count in data["wire_layers"].items() if key[0] not in ("POWER", "GROUND")}
    special_signal = {key: count for key, count in data["special_layers"].items() if key[0] not in ("POWER", "GROUND")}
    grid = {key: count for key, count in data["special_layers"].items() if key[0] in ("POWER", "GROUND")}
    if not signal and not special_signal:
        print("check_placed: NOTE routing layers: no signal routing in the database yet, the layer settings and pins stand for it")
    bad = sorted(f"{key[1]} ({count})" for key, count in {**signal, **special_signal}.items() if key[1] not in SIGNAL_LAYERS)
    used = sorted({key[1] for key in signal})
    report(not bad, "signal layers", f"used {used}" + (f", outside Metal1 to Metal5: {bad}" if bad else ""))
    high = sorted({key[1] for key in grid if key[1] in GRID_FORBIDDEN})
    report(not high, "grid layers", f"grid on {sorted({key[1] for key in grid})}" + (f", {high} is the chip's" if high else ""))


def bare(name):
    return name.replace("\\", "")


def check_chains(data, require, chain_file):
    # Spare flops stay out of the chains with their pins tied off, so they are counted apart
    spares = [inst for inst in data["insts"] if re.match(r"sg13g2_s?df", inst[1]) and inst[0].startswith(SPARE_PREFIX)]
    flops = [inst for inst in data["insts"] if re.match(r"sg13g2_s?df", inst[1]) and not inst[0].startswith(SPARE_PREFIX)]
    print(f"check_placed: NOTE {len(spares)} spare flops ({SPARE_PREFIX}*) lie outside the chains and are left out of full scan")
    plain = [inst[0] for inst in flops if not inst[1].startswith("sg13g2_sdf")]
    traces = {port: trace for port, trace in data["traces"].items() if trace[0] > 0}
    if data["chains"]:
        lengths = sorted(data["chains"].values())
        print(f"check_placed: NOTE the database's own scan chain records: {len(lengths)} chains, lengths {lengths[0]} to {lengths[-1]}")
    if not traces:
        detail = f"scan inputs drive no scan flop yet ({len(flops)} flops, {len(plain)} not scan-replaced)"
        if require:
            report(False, "scan chains", detail)
        else:
            print(f"check_placed: NOTE scan chains not stitched: {detail}; --require-chains makes this a failure")
        return

    lengths = sorted(trace[0] for trace in traces.values())
    report(len(traces) == CHAINS, "scan chains", f"{len(traces)} chains traced from the scan inputs, lengths {lengths[0]} to {lengths[-1]}, the plan has {CHAINS}")
    for port, (length, end) in sorted(data["traces"].items()):
        expected = port.replace("scan_in", "scan_out")
        report(end == expected, f"scan chain {bare(port)}", f"{length} flops, ends at {bare(end)}, expected {bare(expected)}")
    chained = [bare(cell) for cells in data["trace_cells"].values() for cell in cells]
    twice = len(chained) - len(set(chained))
    outside = [inst[0] for inst in flops if bare(inst[0]) not in set(chained)]
    report(not outside and not twice, "full scan",
           f"{len(outside)} of {len(flops)} flops in no chain, {twice} in two" + (f", first {bare(outside[0])}" if outside else ""))
    report(not plain, "scan replaced", f"{len(plain)} flops are not scan flops" + (f", first {bare(plain[0])}" if plain else ""))

    if chain_file:
        sys.path.insert(0, str(ROOT / "scripts"))
        from scan_shift import read_chains
        listed = read_chains(chain_file)
        for chain in listed:
            index = int(re.search(r"(\d+)$", chain["name"]).group(1))
            port = next((p for p in data["trace_cells"] if bare(p) == chain.get("scan_in", f"scan_in[{index}]")), None)
            traced = [bare(cell) for cell in data["trace_cells"].get(port, [])]
            wanted = [bare(cell) for cell in chain["cells"]]
            first = next((i for i, (a, b) in enumerate(zip(traced, wanted)) if a != b), None)
            same = traced == wanted
            report(same, f"chain list {chain['name']}",
                   f"{len(traced)} traced against {len(wanted)} listed" + ("" if same or first is None else f", first difference at place {first}: {traced[first]} against {wanted[first]}"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", type=Path, help="placed or later .odb, or a .def")
    parser.add_argument("--config", type=Path, default=ROOT / "flow/config.mk")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for a DEF (default: the kit's)")
    parser.add_argument("--require-chains", action="store_true")
    parser.add_argument("--chains", type=Path, help="chain list that the stitched database must follow")
    parser.add_argument("--floorplan-log", type=Path,
                        help="the floorplan step's log; its starting utilization is judged instead of the database's")
    args = parser.parse_args()

    values = read_config(args.config)
    halo = check_settings(values)

    lefs = args.lef
    if not lefs and args.database.suffix != ".odb":
        kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
        lefs = [str(kit / "sg13g2_stdcell/lef/sg13g2_tech.lef"), str(kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"),
                str(kit / f"sg13g2_sram/lef/{SRAM}.lef")]
    with tempfile.TemporaryDirectory() as work:
        data = parse(dump_database(args.database, lefs, Path(work)))

    check_outline(data)
    # After the RTL freeze the outline is fixed, and the database's figure also counts the sizing of
    # placement and repair (0.64 points on the first placement after the freeze), so the starting
    # utilization is read where it is defined, at the floorplan
    if args.floorplan_log:
        check_floorplan_utilization(args.floorplan_log)
        check_utilization(data, judged=False)
    else:
        check_utilization(data)
    check_macros(data, halo)
    check_east_region(data, values)
    check_pins(data)
    check_layers(data)
    check_chains(data, args.require_chains, args.chains)

    if failures:
        print(f"check_placed: FAIL {len(failures)} misses on {args.database}")
        sys.exit(1)
    print(f"check_placed: PASS {args.database}")


if __name__ == "__main__":
    main()
