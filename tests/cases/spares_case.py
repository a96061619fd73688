#!/usr/bin/env python3
"""Writes tests/cases/spares_bad.def, a small spare placement with known faults for scripts/check_spares.py."""

import json
import os
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
UNITS = 1000
ROW = 3.78

plan = json.loads((ROOT / "flow/spare_plan.json").read_text())
prefix = plan["prefix"]

# Signal pins and sizes of the kit's cells
pins = {}
sizes = {}
for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", KIT.read_text(), re.S | re.M):
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    sizes[macro] = (float(size.group(1)), float(size.group(2)))
    pins[macro] = [(name, direction) for name, direction, use in
                   re.findall(r"PIN (\S+)\s+DIRECTION (\w+) ;(?:\s+USE (\w+) ;)?", body) if use not in ("POWER", "GROUND")]

# Faults, one per group, and one logic cell far from every complete group
groups = {"c0r0": (100.0, 100.0), "c1r0": (300.0, 100.0), "c0r1": (100.0, 300.0), "c1r1": (300.0, 300.0)}
reserve_group = "c1r1"
missing_kind = ("c0r1", "sg13g2_xor2_1")
extra_kind = ("c1r0", "sg13g2_buf_1")
floating = (f"{prefix}c0r0_3", "B")
on_supply = (f"{prefix}c1r0_5", "A")
driving = f"{prefix}c1r1_9"
clocked = (f"{prefix}c0r1_10", "CLK")
loose = f"{prefix}c0r0_0"
misnamed = f"{prefix}c1r0"
borrowed = (f"{prefix}c1r0_tie0", "u_near1/_1_")
logic = {"u_near0/_1_": (110.0, 130.0), "u_near1/_1_": (320.0, 70.0), "u_near2/_1_": (280.0, 330.0), "u_far/_1_": (650.0, 400.0)}

components = []
nets = {}
supply = []
for group, (x, y) in groups.items():
    kinds = [(master, count) for master, count in plan["group"] if (group, master) != missing_kind]
    if group == reserve_group:
        kinds += plan["reserve"]["cells"]
    if group == extra_kind[0]:
        kinds.append([extra_kind[1], 1])
    cursor = {"offset": 0.0, "line": 0}
    index = 0
    inputs = []

    # Lines of up to 30 um from the group's point, as flow/spares.tcl places them
    def place(name, master):
        width = sizes[master][0]
        if cursor["offset"] + width > 30.0:
            cursor["offset"] = 0.0
            cursor["line"] += 1
        left = round((x - 15.0 + cursor["offset"]) * UNITS)
        bottom = round((y + (cursor["line"] - 1) * ROW) * UNITS)
        status = "PLACED" if name == loose else "FIXED"
        components.append(f"- {name} {master} + {status} ( {left} {bottom} ) N ;")
        cursor["offset"] += width

    for master, count in kinds:
        for _ in range(count):
            name = f"{prefix}{group}_{index}"
            index += 1
            place(name, master)
            for pin, direction in pins[master]:
                if direction == "INPUT":
                    if (name, pin) == floating:
                        continue
                    if (name, pin) == on_supply:
                        supply.append(f"( {name} {pin} )")
                        continue
                    if (name, pin) == clocked:
                        nets["clock_leaf"] = ["( u_near0/_1_ X )", f"( {name} {pin} )"]
                        continue
                    inputs.append(f"( {name} {pin} )")
                elif name == driving:
                    nets["spare_used"] = [f"( {name} {pin} )", "( u_near2/_1_ A )"]
    for k in range(0, (len(inputs) + plan["tie_fanout"] - 1) // plan["tie_fanout"]):
        tie = f"{prefix}{group}_tie{k}"
        place(tie, plan["tie"])
        nets[f"{tie}_lo"] = [f"( {tie} L_LO )"] + inputs[k * plan["tie_fanout"]:(k + 1) * plan["tie_fanout"]]
        if tie == borrowed[0]:
            nets[f"{tie}_lo"].append(f"( {borrowed[1]} A )")

for name, (x, y) in logic.items():
    components.append(f"- {name} sg13g2_buf_2 + PLACED ( {round(x * UNITS)} {round(y * UNITS)} ) N ;")
components.append(f"- {misnamed} sg13g2_and2_1 + FIXED ( 320000 120000 ) N ;")


def write_def(path, header, components, nets):
    lines = [
        *[f"# {line}" for line in header],
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN acs_core ;",
        f"UNITS DISTANCE MICRONS {UNITS} ;",
        f"DIEAREA ( 0 0 ) ( {700 * UNITS} {420 * UNITS} ) ;",
        "ROW ROW_0 CoreSite 10080 11340 N DO 1416 BY 1 STEP 480 0 ;",
        "ROW ROW_1 CoreSite 10080 400680 FS DO 1416 BY 1 STEP 480 0 ;",
        "REGIONS 1 ;",
        f"- {plan['reserve']['fence']} ( 250000 150000 ) ( 450000 270000 ) + TYPE FENCE ;",
        "END REGIONS",
        f"COMPONENTS {len(components)} ;",
        *components,
        "END COMPONENTS",
        "SPECIALNETS 2 ;",
        "- VDD + USE POWER ;",
        f"- VSS {' '.join(supply)} + USE GROUND ;",
        "END SPECIALNETS",
        f"NETS {len(nets)} ;",
        *[f"- {net} {' '.join(connections)} ;" for net, connections in nets.items()],
        "END NETS",
        "END DESIGN",
    ]
    path.write_text("\n".join(lines) + "\n")


write_def(ROOT / "tests/cases/spares_bad.def", [
    "Generated by tests/cases/spares_case.py: a spare placement for scripts/check_spares.py with a floating input,",
    "an input on VSS, a group without its XOR, a spare output that drives a net, a logic cell far from every",
    "complete group, an off-list drive-1 buffer among the spares, a spare flop clocked from logic, a spare left",
    "unfixed, a spare without a group, a spare tie net that also feeds logic and, in spares_chains.txt, a spare",
    "flop in a chain",
], components, nets)

# The final views of that placement: one spare moved, one sized, one removed; in the netlist one more
# missing and one of another cell; tests/cases/spares_final_gds.py turns one more in the GDS
moved = f"{prefix}c0r0_1"
sized = (f"{prefix}c0r0_2", "sg13g2_nand2_1")
removed = f"{prefix}c1r0_4"
final = []
for line in components:
    fields = line.split()
    name = fields[1]
    if name == removed:
        continue
    if name == moved:
        fields[6] = str(int(fields[6]) + 480)
    if name == sized[0]:
        fields[2] = sized[1]
    final.append(" ".join(fields))
final_nets = {net: [pin for pin in connections if pin.split()[1] != removed] for net, connections in nets.items()}
write_def(ROOT / "tests/cases/spares_final.def", [
    "Generated by tests/cases/spares_case.py: the final database of spares_bad.def for scripts/check_spares.py,",
    f"with {moved} moved, {sized[0]} sized to {sized[1]} and {removed} removed",
], final, final_nets)

netlist_missing = f"{prefix}c1r0_6"
netlist_other = (f"{prefix}c1r0_7", "sg13g2_and4_2")
netlist = ["// Generated by tests/cases/spares_case.py: the final netlist of spares_final.def for scripts/check_spares.py,",
           f"// without {netlist_missing} and with {netlist_other[0]} as {netlist_other[1]}",
           "module acs_core ();"]
for line in final:
    fields = line.split()
    master, name = fields[2], fields[1]
    if name == netlist_missing:
        continue
    if name == netlist_other[0]:
        master = netlist_other[1]
    netlist.append(f"  {master} {name} ();")
netlist.append("endmodule")
(ROOT / "tests/cases/spares_final.v").write_text("\n".join(netlist) + "\n")
