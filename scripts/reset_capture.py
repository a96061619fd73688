#!/usr/bin/env python3
"""Lists the flops whose D input reads a flop that a reset port clears while that port leaves them alone."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
LIBERTY = [KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
           KIT / "sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib"]

GATES = {
    "$_BUF_": lambda a: a[0],
    "$_NOT_": lambda a: None if a[0] is None else 1 - a[0],
    "$_AND_": lambda a: 0 if 0 in a else (None if None in a else 1),
    "$_OR_": lambda a: 1 if 1 in a else (None if None in a else 0),
    "$_NAND_": lambda a: 1 if 0 in a else (None if None in a else 0),
    "$_NOR_": lambda a: 0 if 1 in a else (None if None in a else 1),
    "$_XOR_": lambda a: None if None in a else a[0] ^ a[1],
    "$_XNOR_": lambda a: None if None in a else 1 - (a[0] ^ a[1]),
    "$_ANDNOT_": lambda a: 0 if a[0] == 0 or a[1] == 1 else (None if None in a else 1),
    "$_ORNOT_": lambda a: 1 if a[0] == 1 or a[1] == 0 else (None if None in a else 0),
    "$_MUX_": lambda a: a[0] if a[2] == 0 else a[1] if a[2] == 1 else (a[0] if a[0] == a[1] else None),
}
GATE_INPUTS = {"$_BUF_": "A", "$_NOT_": "A", "$_MUX_": "ABS"}
FLOPS = {"$aldff", "$adff", "$adffe", "$dff", "$dffe"}
PORT_READ = 16

# Kit clock gate: its latch takes the enable in every low phase, so it holds nothing past one cycle,
# and its enable is counted as a part of the D input of every element behind it
CLOCK_GATES = {"sg13g2_slgcp_1": {"clock": "CLK", "enables": ["GATE", "SCE"], "output": "GCLK"}}


def stop(message):
    print(f"reset_capture: FAIL {message}")
    sys.exit(1)


def constant(bit):
    return {"0": 0, "1": 1}.get(bit) if isinstance(bit, str) else None


class Netlist:
    def __init__(self, module, ties, macro_types):
        self.module = module
        self.driver = {}
        self.flops = []
        self.macros = []
        self.gates = {}
        self.clock_gates = {}
        self.inputs = {}
        self.problems = []

        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.inputs[bit] = (name, index)
        self.ties = ties
        self.asserted = None
        self.port_mask = {}

        for name, cell in module["cells"].items():
            kind = cell["type"]
            connections = cell["connections"]
            if kind in GATES:
                inputs = [connections[pin][0] for pin in GATE_INPUTS.get(kind, "AB")]
                self.gates[connections["Y"][0]] = (kind, inputs)
                self.drive(connections["Y"][0], ("gate", name))
            elif kind in FLOPS:
                self.add_flop(name, cell)
            elif kind in CLOCK_GATES:
                pins = CLOCK_GATES[kind]
                self.clock_gates[connections[pins["output"]][0]] = (name, kind)
                self.drive(connections[pins["output"]][0], ("clock gate", name))
            elif kind in macro_types:
                self.macros.append((name, kind, cell))
                for pin, direction in cell["port_directions"].items():
                    if direction != "input":
                        for bit in connections[pin]:
                            self.drive(bit, ("macro", name))
            else:
                self.problems.append(f"cell {name} of type {kind}, which the check does not model")

    def port_value(self, bit):
        name, _ = self.inputs[bit]
        if name == self.asserted:
            return 0
        return self.ties.get(name)

    def drive(self, bit, driver):
        if isinstance(bit, str):
            self.problems.append(f"{driver[1]} drives the constant {bit}")
        elif bit in self.driver or bit in self.inputs:
            self.problems.append(f"net bit {bit} has more than one driver ({driver[1]})")
        else:
            self.driver[bit] = driver

    def add_flop(self, name, cell):
        kind = cell["type"]
        parameters = cell["parameters"]
        connections = cell["connections"]
        width = int(parameters["WIDTH"], 2)
        register = name[len("$driver$"):] if name.startswith("$driver$") else name
        clear = None
        values = [None] * width
        if kind == "$aldff":
            values = [constant(bit) for bit in connections["AD"]]
            if None in values:
                self.problems.append(f"{register} loads data asynchronously")
                return
            clear = (connections["ALOAD"][0], int(parameters["ALOAD_POLARITY"], 2))
        elif kind in ("$adff", "$adffe"):
            values = [int(bit) for bit in reversed(parameters["ARST_VALUE"])]
            clear = (connections["ARST"][0], int(parameters["ARST_POLARITY"], 2))
        for index in range(width):
            flop = {
                "register": register,
                "name": f"{register}[{index}]" if width > 1 else register,
                "q": connections["Q"][index],
                "data": [connections["D"][index]] + connections.get("EN", []),
                "clock": connections["CLK"][0],
                "clear": clear,
                "value": values[index],
            }
            self.flops.append(flop)
            self.drive(flop["q"], ("flop", flop["name"]))


def evaluate(netlist, bit, values, state):
    """Three-valued value of a net bit with the flops in state; None is unknown."""
    if isinstance(bit, str):
        return constant(bit)
    stack = [bit]
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        if current in netlist.inputs:
            values[current] = netlist.port_value(current)
            stack.pop()
            continue
        driver = netlist.driver.get(current)
        if driver is None or driver[0] != "gate":
            values[current] = state.get(current) if driver and driver[0] == "flop" else None
            stack.pop()
            continue
        kind, inputs = netlist.gates[current]
        pending = [pin for pin in inputs if not isinstance(pin, str) and pin not in values]
        if pending:
            stack.extend(pending)
            continue
        values[current] = GATES[kind]([constant(pin) if isinstance(pin, str) else values[pin] for pin in inputs])
        stack.pop()
    return values[bit]


def clears(netlist, asserted):
    """Flop bits that the assertion of one reset port clears, through the reset synchronizers."""
    netlist.asserted = asserted
    state = {}
    for _ in range(64):
        values = {}
        cleared = set()
        for flop in netlist.flops:
            if flop["clear"] is None:
                continue
            net, polarity = flop["clear"]
            if evaluate(netlist, net, values, state) == polarity:
                cleared.add(flop["q"])
        new_state = {flop["q"]: flop["value"] for flop in netlist.flops if flop["q"] in cleared}
        if new_state == state:
            return cleared
        state = new_state
    stop(f"the clear of {asserted} does not settle")


def cone_masks(netlist, flop_mask, starts):
    """Mask of reset ports that clear some flop in the combinational cone of each start bit. The reset
    ports read as data are marked above bit PORT_READ."""
    masks = {}
    for start in starts:
        stack = [(start, False)]
        on_path = set()
        while stack:
            bit, expanded = stack.pop()
            if isinstance(bit, str) or (bit in masks and not expanded):
                continue
            driver = netlist.driver.get(bit)
            if driver is None or driver[0] != "gate":
                if driver is None and bit not in netlist.inputs:
                    netlist.problems.append(f"net bit {bit} has no driver")
                if driver and driver[0] == "clock gate":
                    netlist.problems.append(f"the gated clock of {driver[1]} is read as data")
                if driver and driver[0] == "flop":
                    masks[bit] = flop_mask.get(bit, 0)
                else:
                    masks[bit] = netlist.port_mask.get(bit, 0) << PORT_READ
                continue
            inputs = [pin for pin in netlist.gates[bit][1] if not isinstance(pin, str)]
            if expanded:
                on_path.discard(bit)
                masks[bit] = 0
                for pin in inputs:
                    masks[bit] |= masks[pin]
                continue
            if bit in on_path:
                netlist.problems.append(f"combinational loop through net bit {bit}")
                masks[bit] = 0
                continue
            on_path.add(bit)
            stack.append((bit, True))
            for pin in inputs:
                if pin in on_path:
                    netlist.problems.append(f"combinational loop through net bit {pin}")
                elif pin not in masks:
                    stack.append((pin, False))
    return masks


def sources(netlist, flop_mask, starts, mask):
    """Flop bits in the combinational cone of the start bits that a port outside mask clears."""
    found = set()
    seen = set()
    stack = [bit for bit in starts if not isinstance(bit, str)]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        driver = netlist.driver.get(bit)
        if driver and driver[0] == "gate":
            stack.extend(pin for pin in netlist.gates[bit][1] if not isinstance(pin, str))
        elif driver and driver[0] == "flop" and flop_mask.get(bit, 0) & ~mask:
            found.add(bit)
    return found


def enables(netlist, clock, owner):
    """Enable bits of the clock gates between a clock port and an element's clock pin. A clock pin tied to
    0 or 1 never clocks."""
    found = []
    while not isinstance(clock, str) and clock not in netlist.inputs:
        gate = netlist.clock_gates.get(clock)
        if gate is None:
            netlist.problems.append(f"clock of {owner} comes from logic that is neither a port nor a clock gate")
            break
        name, kind = gate
        connections = netlist.module["cells"][name]["connections"]
        for pin in CLOCK_GATES[kind]["enables"]:
            found.extend(connections[pin])
        clock = connections[CLOCK_GATES[kind]["clock"]][0]
    if clock in ("x", "z"):
        netlist.problems.append(f"clock of {owner} is undriven")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, default=ROOT, help="checkout whose design.json and RTL are read")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=CASE",
                        help="read CASE in place of the design file FILE")
    parser.add_argument("--allow", type=Path, default=ROOT / "scripts/reset_capture.toml")
    parser.add_argument("--tie", action="append", default=["test_mode=0"], metavar="PORT=VALUE")
    parser.add_argument("--work", type=Path, default=ROOT / "build/reset_capture")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    # Sources and the allow-list
    design = json.loads((args.root / "design.json").read_text())
    files = [args.root / name for name in design["files"]]
    for pair in args.replace:
        original, case = pair.split("=", 1)
        if args.root / original not in files:
            stop(f"{original} is not a design file")
        files[files.index(args.root / original)] = Path(case).resolve()
    missing = [str(path) for path in files + LIBERTY + [args.allow] if not path.is_file()]
    if missing:
        stop(f"missing {missing}")
    if shutil.which("yosys") is None:
        stop("missing tool yosys")
    allow = tomllib.loads(args.allow.read_text())
    ports = [design["reset"]["port"]] + [entry["port"] for entry in design.get("more_resets", [])]
    ties = {}
    for pair in args.tie:
        name, value = pair.split("=", 1)
        ties[name] = int(value)
    for entry in allow.get("flop", []) + allow.get("macro", []):
        if not entry.get("reason", "").strip():
            stop(f"entry {entry.get('name', entry.get('cell'))} of {args.allow.name} has no reason")
        unknown = set(entry.get("ports", []) + entry.get("cleared_by", [])) - set(ports)
        if unknown:
            stop(f"entry {entry.get('name', entry.get('cell'))} of {args.allow.name} names {sorted(unknown)}, no reset port")
    macro_entries = {entry["cell"]: entry for entry in allow.get("macro", [])}
    for cell in design.get("macros", []):
        if cell not in macro_entries:
            stop(f"macro {cell} has no entry in {args.allow.name}")

    # Flat netlist of gates and flops
    args.work.mkdir(parents=True, exist_ok=True)
    netlist_json = args.work / "netlist.json"
    netlist_json.unlink(missing_ok=True)
    keep = "t:$*dff* t:$*dlatch* t:$sr t:$ff %u %u %u %n"
    script = [*(f"read_liberty -lib {path}" for path in LIBERTY),
              f"read_slang {' '.join(map(str, files))} --top {design['top']}",
              f"hierarchy -check -top {design['top']}", "proc", "flatten", "opt_clean", "check -assert",
              f"techmap {keep}", f"techmap {keep}", f"techmap {keep}", "opt_clean", f"write_json {netlist_json}"]
    (args.work / "netlist.ys").write_text("\n".join(script) + "\n")
    log = args.work / "yosys.log"
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), str(args.work / "netlist.ys")],
                                capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        stop(f"yosys past {args.timeout} s")
    if result.returncode != 0 or not netlist_json.is_file():
        print("\n".join((result.stdout + result.stderr).splitlines()[-20:]))
        stop(f"yosys exit {result.returncode}, log {log}")
    # A warning of the reader may mean a construct read otherwise than written
    warnings = [line for line in log.read_text().splitlines() if re.search(r"(?i)warning:", line)]
    if warnings:
        print("\n".join(warnings[:20]))
        stop(f"{len(warnings)} warnings from yosys, log {log}")
    module = json.loads(netlist_json.read_text())["modules"][design["top"]]
    for name in list(ties) + ports:
        if name not in module["ports"]:
            stop(f"no port {name} in {design['top']}")
    netlist = Netlist(module, ties, set(macro_entries))
    if netlist.problems:
        for problem in netlist.problems[:20]:
            print(f"reset_capture: {problem}")
        stop(f"{len(netlist.problems)} constructs that the check cannot judge")
    if not netlist.flops:
        stop("no flop found")

    # Flops that each reset port clears
    flop_mask = {}
    for index, port in enumerate(ports):
        for bit in module["ports"][port]["bits"]:
            netlist.port_mask[bit] = 1 << index
        cleared = clears(netlist, port)
        if not cleared:
            stop(f"{port} clears no flop")
        for bit in cleared:
            flop_mask[bit] = flop_mask.get(bit, 0) | 1 << index
        print(f"reset_capture: {port} clears {len(cleared)} of {len(netlist.flops)} flop bits")
    unreset = [flop["name"] for flop in netlist.flops if flop["clear"] is None]
    if unreset:
        print(f"reset_capture: {len(unreset)} flop bits without an asynchronous reset, first {unreset[0]}")

    # Every flop and macro input as a sink
    sinks = []
    for flop in netlist.flops:
        starts = flop["data"] + enables(netlist, flop["clock"], flop["name"])
        sinks.append((flop["register"], flop["name"], flop_mask.get(flop["q"], 0), starts))
    for name, kind, cell in netlist.macros:
        entry = macro_entries[kind]
        mask = sum(1 << ports.index(port) for port in entry["cleared_by"])
        starts = []
        for pin, direction in cell["port_directions"].items():
            if direction == "input" and pin not in entry["clocks"]:
                starts.extend(cell["connections"][pin])
        for pin in entry["clocks"]:
            starts.extend(enables(netlist, cell["connections"][pin][0], name))
        sinks.append((name, name, mask, starts))
    masks = cone_masks(netlist, flop_mask, [bit for sink in sinks for bit in sink[3]])
    if netlist.problems:
        for problem in netlist.problems[:20]:
            print(f"reset_capture: {problem}")
        stop(f"{len(netlist.problems)} constructs that the check cannot judge")

    # Flagged registers, each bit with the ports that clear what it reads and not itself
    names = {flop["q"]: flop["name"] for flop in netlist.flops}
    flagged = {}
    port_readers = {}
    for register, name, mask, starts in sinks:
        reads = 0
        for bit in starts:
            if not isinstance(bit, str):
                reads |= masks[bit]
        if reads >> PORT_READ:
            port_readers.setdefault(reads >> PORT_READ, set()).add(register)
        reads &= (1 << PORT_READ) - 1
        if reads & ~mask:
            entry = flagged.setdefault(register, {"bits": [], "ports": 0, "own": mask, "reads": set()})
            entry["bits"].append(name)
            entry["ports"] |= reads & ~mask
            entry["reads"] |= {names[bit] for bit in sources(netlist, flop_mask, starts, mask)}

    def port_names(mask):
        return ", ".join(port for index, port in enumerate(ports) if mask >> index & 1) or "none"

    # Reset synchronizers and the FIFO entries' clock gates read a reset port itself, which is not judged
    for port_mask in sorted(port_readers):
        readers = sorted(port_readers[port_mask])
        print(f"reset_capture: read {port_names(port_mask)} as data, not judged: {len(readers)} registers and macros, "
              f"{', '.join(readers[:3])}{' and more' if len(readers) > 3 else ''}")

    allowed = {entry["name"]: entry for entry in allow.get("flop", [])}
    macro_names = {name for name, _, _ in netlist.macros}
    failures = 0
    for register in sorted(flagged):
        entry = flagged[register]
        bits = len(entry["bits"])
        reads = sorted(entry["reads"])
        reads_text = ", ".join(reads[:4]) + (f" and {len(reads) - 4} more" if len(reads) > 4 else "")
        size = "macro" if register in macro_names else f"{bits} bit{'s' if bits > 1 else ''}"
        line = (f"{register} ({size}, cleared by {port_names(entry['own'])}) "
                f"reads {reads_text}, which {port_names(entry['ports'])} clears")
        permit = allowed.get(register)
        if permit and not entry["ports"] & ~sum(1 << ports.index(port) for port in permit["ports"]):
            print(f"reset_capture: allowed {line}")
        else:
            print(f"reset_capture: FAIL {line}")
            failures += 1
    for name in sorted(set(allowed) - set(flagged)):
        print(f"reset_capture: FAIL allow-list entry {name} matches no flagged flop")
        failures += 1

    registers = len({flop["register"] for flop in netlist.flops})
    summary = (f"{registers} registers ({len(netlist.flops)} flop bits) and {len(netlist.macros)} macros, "
               f"{len(flagged)} flagged")
    if failures:
        stop(f"{failures} problems, {summary}")
    print(f"reset_capture: PASS, {summary}, all on the allow-list")


if __name__ == "__main__":
    main()
