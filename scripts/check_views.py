#!/usr/bin/env python3
"""Checks that the hand-off views agree on the block's ports and outline."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

NAME = r"(?:\\\S+ |[A-Za-z_][\w$]*)"
SIGNAL = rf"(?:{NAME}(?:\[\d+\])?|\d+'b[01xz])"
CONNECTION = rf"\.{NAME}\(({SIGNAL})?\)(,|\);)"
CONCAT_START = rf"\.{NAME}\(\{{{SIGNAL},"
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
    "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_load", "set_driving_cell",
    "set_input_transition", "set_case_analysis", "set_timing_derate", "set_max_fanout", "set_max_transition",
    "set_max_capacitance", "set_disable_timing", "set_units",
}
SDC_INPUT = {"create_clock", "set_input_delay", "set_driving_cell", "set_input_transition", "set_case_analysis"}
SDC_OUTPUT = {"set_output_delay", "set_load"}


class Problems(list):
    def add(self, path, text):
        self.append(f"{os.path.basename(path)}: {text}")


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name


def read_lef(path, problems):
    forms = [
        r"VERSION \S+ ;", r"BUSBITCHARS \"..\" ;", r"DIVIDERCHAR \"/\" ;", r"UNITS", r"DATABASE MICRONS \d+ ;",
        r"MACRO \S+", r"FOREIGN \S+ \S+ \S+ ;", r"CLASS BLOCK ;", r"ORIGIN \S+ \S+ ;", r"SYMMETRY [XY R90 ]+;",
        r"SIZE \S+ BY \S+ ;", r"PIN \S+", r"DIRECTION (INPUT|OUTPUT|INOUT) ;", r"USE (SIGNAL|CLOCK|POWER|GROUND) ;",
        r"SHAPE \S+ ;", r"PORT", r"OBS", r"LAYER \S+ ;", r"RECT( \S+){4} ;", r"ANTENNA(DIFF|GATE)AREA \S+( LAYER \S+)? ;",
        r"ANTENNAMODEL OXIDE\d ;", r"END( \S+)?",
    ]
    pins, size, pin = {}, None, None
    for number, line in enumerate(open(path), 1):
        text = " ".join(line.split())
        if not text or text.startswith("#"):
            continue
        if not any(re.fullmatch(form, text) for form in forms):
            problems.add(path, f"unparsed line {number}: {text}")
            continue
        words = text.split()
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = [None, None]
        elif pin and words[0] == "DIRECTION":
            pins[pin][0] = words[1].lower()
        elif pin and words[0] == "USE":
            pins[pin][1] = words[1]
        elif pin and words == ["END", pin]:
            pin = None
    if size is None:
        problems.add(path, "no SIZE")
    signals = {name: direction for name, (direction, use) in pins.items() if use not in ("POWER", "GROUND")}
    supplies = {name for name, (direction, use) in pins.items() if use in ("POWER", "GROUND")}
    return signals, supplies, size


def read_verilog(path, problems):
    ports, header = {}, None
    for number, line in enumerate(open(path), 1):
        text = line.rstrip("\n")
        if text.lstrip().startswith("//"):
            continue
        match = re.fullmatch(rf"module (\S+) \((.*)", text)
        if match and header is not None:
            problems.add(path, f"second module at line {number}")
        if match:
            header = match.group(2)
            continue
        if header is not None and not header.endswith(");"):
            header += " " + text.strip()
            continue
        match = re.fullmatch(rf"\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?({NAME})\s*;", text)
        if match:
            kind, high, low, name = match.groups()
            if kind != "wire":
                bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1) if high else [None]
                for bit in bits:
                    ports[plain(name) if bit is None else f"{plain(name)}[{bit}]"] = kind
            continue
        instance = re.fullmatch(rf"\s*{NAME}\s*{NAME}\s*\((.*)", text)
        body = instance.group(1) if instance else text.strip()
        forms = [CONNECTION, CONCAT_START, rf"{SIGNAL},", rf"{SIGNAL}\}}\)(,|\);)", rf"assign {SIGNAL} = {SIGNAL};",
                 r"endmodule", r""]
        if not any(re.fullmatch(form, body) for form in forms):
            problems.add(path, f"unparsed line {number}: {text.strip()}")
    if header is None or not header.endswith(");"):
        problems.add(path, "no module header")
        return ports
    listed = {plain(name.strip()) for name in header[:-2].split(",")}
    declared = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    for name in sorted(listed ^ declared):
        problems.add(path, f"port {name} is {'listed' if name in listed else 'declared'} only")
    return ports


def read_liberty(path, problems):
    pins, supplies, stack, pending = {}, set(), [], ""
    for number, line in enumerate(open(path), 1):
        text = pending + line.strip()
        if text.endswith("\\"):
            pending = text[:-1]
            continue
        pending = ""
        text = re.sub(r"/\*.*?\*/", "", text).strip()
        group = re.fullmatch(r"(\w+)\s*\((.*)\)\s*\{", text)
        if group:
            kind, argument = group.group(1), group.group(2).strip().strip('"')
            stack.append([kind, argument])
            if kind == "pin" and len(stack) > 1 and stack[-2][0] in ("cell", "bus"):
                pins[argument] = None
            elif kind == "pg_pin":
                supplies.add(argument)
        elif text in ("}", "};"):
            if not stack:
                problems.add(path, f"unbalanced brace at line {number}")
                continue
            stack.pop()
        elif re.fullmatch(r"\w+\s*:\s*[^;]+;?", text):
            name, value = (part.strip().rstrip(";").strip().strip('"') for part in text.split(":", 1))
            if name == "direction" and stack and stack[-1][0] == "pin" and stack[-1][1] in pins:
                pins[stack[-1][1]] = value
        elif not (text == "" or re.fullmatch(r"\w+\s*\(.*\)\s*;", text)):
            problems.add(path, f"unparsed line {number}: {text}")
    if stack or pending:
        problems.add(path, "groups left open at the end")
    return pins, supplies


def read_sdc(path, problems):
    named, command = [], ""
    for number, line in enumerate(open(path), 1):
        command += line.rstrip("\n")
        if command.endswith("\\"):
            command = command[:-1] + " "
            continue
        text, command = command.strip(), ""
        if not text or text.startswith("#"):
            continue
        words = text.split()
        if words[0] not in SDC_COMMANDS or text.count("[") != text.count("]") or text.count("{") != text.count("}"):
            problems.add(path, f"unparsed line {number}: {text[:120]}")
            continue
        flag = None
        for match in re.finditer(r"(?<![\w{])-(\w+)|\[get_ports \{([^}]*)\}\]|\[get_ports ([^\]\s]+)\]", text):
            if match.group(1):
                flag = match.group(1)
                continue
            if words[0] in SDC_INPUT or flag == "from":
                role = "input"
            elif words[0] in SDC_OUTPUT or flag == "to":
                role = "output"
            else:
                role = None
            for port in (match.group(2) or match.group(3)).split():
                named.append((port, role))
    return named


def read_die(path, problems):
    if path.endswith(".def"):
        units, die = 1000.0, None
        for line in open(path):
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
        if die is None:
            problems.add(path, "no DIEAREA rectangle")
            return None
        return ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    script = tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False)
    script.write(f"read_db {{{path}}}\nset block [ord::get_db_block]\nset die [$block getDieArea]\n"
                 "puts \"DIE [$block getDbUnitsPerMicron] [$die dx] [$die dy]\"\n")
    script.close()
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name], capture_output=True, text=True)
    os.unlink(script.name)
    match = re.search(r"^DIE (\d+) (\d+) (\d+)$", run.stdout, re.M)
    if not match:
        problems.add(path, f"no die from openroad: {(run.stdout + run.stderr).strip()[-200:]}")
        return None
    units, width, height = (float(value) for value in match.groups())
    return (width / units, height / units)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", required=True, help="final database (.odb) or DEF")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--verilog", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    args = parser.parse_args()

    problems = Problems()
    files = [args.die, args.lef, *args.verilog, *args.liberty, *args.sdc]
    for path in files:
        if not os.path.isfile(path):
            problems.add(path, "missing")
    if problems:
        return finish(problems, files)

    lef_pins, lef_supplies, size = read_lef(args.lef, problems)
    print(f"check_views: {os.path.basename(args.lef)}: {len(lef_pins)} signal pins, supplies "
          f"{' '.join(sorted(lef_supplies)) or 'none'}, SIZE {' BY '.join(map(str, size)) if size else 'none'}")
    reference = lef_pins

    def compare(path, ports, what):
        for name in sorted(set(reference) - set(ports)):
            problems.add(path, f"{what} lacks port {name} ({reference[name]} in the LEF)")
        for name in sorted(set(ports) - set(reference)):
            problems.add(path, f"{what} has port {name} ({ports[name]}), which the LEF lacks")
        for name in sorted(set(ports) & set(reference)):
            if ports[name] != reference[name]:
                problems.add(path, f"port {name} is {ports[name]} here and {reference[name]} in the LEF")

    for path in args.verilog:
        ports = read_verilog(path, problems)
        supplies = {name for name in ports if name in lef_supplies}
        if supplies and supplies != lef_supplies:
            problems.add(path, f"supplies {' '.join(sorted(supplies))}, the LEF has {' '.join(sorted(lef_supplies))}")
        for name in supplies:
            if ports.pop(name) != "inout":
                problems.add(path, f"supply {name} is not inout")
        compare(path, ports, "netlist")
        print(f"check_views: {os.path.basename(path)}: {len(ports)} signal ports, supplies {' '.join(sorted(supplies)) or 'none'}")

    for path in args.liberty:
        pins, supplies = read_liberty(path, problems)
        if supplies and supplies != lef_supplies:
            problems.add(path, f"pg_pins {' '.join(sorted(supplies))}, the LEF has {' '.join(sorted(lef_supplies))}")
        compare(path, pins, "Liberty")
        print(f"check_views: {os.path.basename(path)}: {len(pins)} pins, pg_pins {' '.join(sorted(supplies)) or 'none'}")

    for path in args.sdc:
        named = read_sdc(path, problems)
        roles = {}
        for port in sorted({port for port, _ in named} - set(reference)):
            problems.add(path, f"names port {port}, which the LEF lacks")
        for port, role in named:
            if port in reference and role and role != reference[port]:
                problems.add(path, f"uses port {port} as an {role}, the LEF has {reference[port]}")
            elif port in reference and role:
                roles[port] = role
        for name in sorted(set(reference) - set(roles)):
            problems.add(path, f"gives {reference[name]} port {name} no {reference[name]} constraint")
        print(f"check_views: {os.path.basename(path)}: {len({port for port, _ in named})} ports named")

    die = read_die(args.die, problems)
    if die and size and (abs(die[0] - size[0]) > 0.0005 or abs(die[1] - size[1]) > 0.0005):
        problems.add(args.lef, f"SIZE {size[0]} BY {size[1]}, the die of {os.path.basename(args.die)} is {die[0]} by {die[1]}")
    elif die:
        print(f"check_views: {os.path.basename(args.die)}: die {die[0]} by {die[1]}")
    return finish(problems, files)


def finish(problems, files):
    for problem in problems:
        print(f"check_views: FAIL {problem}")
    if problems:
        print(f"check_views: FAIL, {len(problems)} problem{'s' if len(problems) > 1 else ''}")
        return 1
    print(f"check_views: PASS, {len(files)} files agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
