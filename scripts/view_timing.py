#!/usr/bin/env python3
"""Compares the port slack of the slow Liberty view in a wrapper with sign-off's flat port slack."""

import argparse
import os
import subprocess
import sys
import tomllib
from pathlib import Path

MODE = "func"
CELL_LIB = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

# Sign-off counts a port budget from the mean clock arrival at the registers and the view from the
# clock pin, with the block's own arrival in its arcs, so the two slacks differ by that mean. Beyond
# it, sign-off takes its reference register's late arrival for setup and its early one for hold, 0.21 ns
# either side of the mean at the slow corner, and counts the outside sg13g2_buf_4 on each clock port
# (0.20 to 0.28 ns) into every arrival, which the view leaves to the chip. Together they reach 0.45 ns
# at most, on input hold.
TOLERANCE = 0.5


def stop(message):
    print(f"view_timing: ERROR {message}")
    sys.exit(2)


def read_file(path):
    if not path.is_file():
        stop(f"cannot read {path}")
    return path.read_text()


def applies(entry):
    return MODE in entry.get("modes", [MODE])


def read_limits(path):
    try:
        limits = tomllib.loads(read_file(path))
    except tomllib.TOMLDecodeError as error:
        stop(f"{path}: {error}")
    timing = limits.get("timing", {})
    lines = []
    for entry in timing.get("clock", []):
        if applies(entry):
            if "period_ns" not in entry or len(entry.get("uncertainty_ns", [])) != 2:
                stop(f"{path}: clock {entry.get('name')} has no period_ns or uncertainty_ns")
            hold, setup = entry["uncertainty_ns"]
            lines.append(["clock", entry["name"], entry["period_ns"], hold, setup])
    if {line[1] for line in lines} != {"core_clk", "link_clk"}:
        stop(f"{path} has no {MODE} entry for both core_clk and link_clk")

    # Entries keep their order, since the first that matches a port binds
    for entry in timing.get("port", []):
        if not applies(entry):
            continue
        if entry.get("against", "mean") != "mean":
            stop(f"{path}: port {entry['name']} is timed against the pin, which this check does not model")
        if "driver" in entry:
            lines.append(["driver", entry["name"], entry["driver"]])
        if "load_ff" in entry:
            lines.append(["load", entry["name"], entry["load_ff"]])
        for direction in ("input", "output"):
            for unit in ("ns", "pct"):
                if f"{direction}_{unit}" in entry:
                    least, most = entry[f"{direction}_{unit}"]
                    lines.append([direction, entry["name"], least, most, unit])
    return lines


def run_sta(view_lib, cell_lib, limits, work):
    script = Path(__file__).with_name("view_timing.tcl")
    result = work / "view_slack.tsv"
    result.unlink(missing_ok=True)
    environment = dict(os.environ, ACS_VIEW_LIB=str(view_lib), ACS_CELL_LIB=str(cell_lib),
                       ACS_LIMITS=str(limits), ACS_WORK=str(work))
    with open(work / "sta.log", "w") as log:
        status = subprocess.run(["sta", "-no_splash", "-exit", str(script)], env=environment,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    text = (work / "sta.log").read_text()
    if status != 0 or "Error" in text:
        stop(f"sta failed (exit {status}), see {work / 'sta.log'}")
    return result


def read_view(path):
    rows = {}
    lines = read_file(path).splitlines()
    if not lines or lines[0] != "port\tdirection\tclock\tsetup\thold":
        stop(f"{path} has no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 5 or fields[1] not in ("input", "output"):
            stop(f"unparsed line in {path}: {line}")
        port, direction, clock, setup, hold = fields
        try:
            slacks = {check: None if value == "none" else float(value) for check, value in (("setup", setup), ("hold", hold))}
        except ValueError:
            stop(f"unparsed slack in {path}: {line}")
        rows[port, clock] = dict(direction=direction, **slacks)
    if not rows:
        stop(f"{path} has no ports")
    return rows


def instance(pin):
    return pin.rsplit("/", 1)[0]


def read_signoff(path):
    ports, references, sinks, bound, delays, slacks = {}, {}, {}, set(), {}, []
    for line in read_file(path).splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind == "port":
            if len(fields) < 6 or fields[5] not in ("0", "1"):
                stop(f"unparsed port line in {path}: {line}")
            if fields[5] == "0":
                ports[fields[1]] = fields[2]
        elif kind == "reference":
            if len(fields) != 4:
                stop(f"unparsed reference line in {path}: {line}")
            try:
                references[fields[1]] = float(fields[3])
            except ValueError:
                stop(f"unparsed reference line in {path}: {line}")
        elif kind == "sink":
            if len(fields) != 4:
                stop(f"unparsed sink line in {path}: {line}")
            sinks[instance(fields[2])] = fields[1]
        elif kind == "sdc" and len(fields) > 2 and fields[1] in ("set_input_delay", "set_output_delay"):
            clock = [field[7:] for field in fields if field.startswith("clocks:")]
            port = [field[6:] for field in fields if field.startswith("ports:")]
            if len(clock) != 1 or len(port) != 1:
                stop(f"unparsed port delay in {path}: {line}")
            delays[port[0]] = clock[0]
        elif kind == "sdc" and len(fields) > 2 and fields[1] == "set_max_delay" and "-from" in fields:
            named = fields[fields.index("-from") + 1].split()
            bound.update(name[6:] for name in named if name.startswith("ports:"))
        elif kind == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                stop(f"unparsed slack line in {path}: {line}")
            try:
                slacks.append((fields[1], fields[3] == "1", float(fields[4]), fields[5], fields[6]))
            except ValueError:
                stop(f"unparsed slack line in {path}: {line}")
    for section, found in (("port", ports), ("reference", references), ("sink", sinks), ("slack", slacks),
                           ("port delay", delays)):
        if not found:
            stop(f"{path} has no {section} lines")

    # Each line is the worst path into one endpoint. An output is an endpoint, so its worst path is
    # listed. An input is listed only where it starts an endpoint's worst path, so its figure is an
    # upper bound.
    worst = {}
    for side, at_port, slack, endpoint, startpoint in slacks:
        port, other = (endpoint, startpoint) if at_port else (startpoint, endpoint)
        if port not in ports:
            continue
        clock = sinks.get(instance(other), delays.get(port))
        key = (port, clock, "setup" if side == "max" else "hold")
        worst[key] = min(slack, worst.get(key, slack))
    return ports, references, bound, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view_lib", type=Path, help="slow Liberty view, acs_core_slow_1p08V_125C.lib")
    parser.add_argument("signoff", type=Path, help="sign-off's sta.tsv of function mode at the slow corner")
    parser.add_argument("--limits", type=Path, default=Path("signoff/acs_core.limits.toml"))
    parser.add_argument("--cell-lib", type=Path, default=Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / CELL_LIB)
    parser.add_argument("--work", type=Path, default=Path("build/view_timing"))
    args = parser.parse_args()

    read_file(args.view_lib)
    read_file(args.cell_lib)
    args.work.mkdir(parents=True, exist_ok=True)
    limits = args.work / "limits.tsv"
    limits.write_text("".join("\t".join(str(field) for field in line) + "\n" for line in read_limits(args.limits)))
    ports, references, bound, signoff = read_signoff(args.signoff)
    view = read_view(run_sta(args.view_lib, args.cell_lib, limits, args.work))

    viewed = {port for port, clock in view}
    if viewed != set(ports):
        stop(f"the view and sign-off differ in ports: {' '.join(sorted(viewed ^ set(ports)))}")
    for port, clock, check in signoff:
        if (port, clock) not in view:
            stop(f"sign-off times {port} against {clock}, the view has no arc for it")

    # The wrapper launches inputs and captures outputs at the clock pin, sign-off at the mean arrival
    counts = dict(ok=0, off=0, bound=0, upper=0, unlisted=0)
    table = []
    for (port, clock), row in sorted(view.items()):
        for check in ("setup", "hold"):
            mine, theirs = row[check], signoff.get((port, clock, check))
            if mine is None and theirs is None:
                continue
            if mine is None:
                table.append((port, clock, check, None, theirs, None, None, "off"))
                counts["off"] += 1
                print(f"view_timing: FAIL {check} {port} {clock}: sign-off {theirs:.3f} ns, the view has no path")
                continue
            if theirs is None:
                status = "unlisted" if row["direction"] == "input" else "off"
                table.append((port, clock, check, mine, None, None, None, status))
                counts[status] += 1
                if status == "off":
                    print(f"view_timing: FAIL {check} {port} {clock}: view {mine:.3f} ns, sign-off has no path")
                continue
            sign = 1 if (row["direction"] == "input") == (check == "setup") else -1
            expected = sign * references[clock]
            residual = mine - theirs - expected
            if port in bound:
                status = "bound"
            elif abs(residual) <= TOLERANCE:
                status = "ok"
            elif row["direction"] == "input" and residual < 0:
                status = "upper"
            else:
                status = "off"
                print(f"view_timing: FAIL {check} {port} {clock}: view {mine:.3f}, sign-off {theirs:.3f}, "
                      f"residual {residual:+.3f} ns")
            counts[status] += 1
            table.append((port, clock, check, mine, theirs, mine - theirs, residual, status))

    def number(value):
        return "-" if value is None else f"{value:.3f}"

    heading = ("port", "clock", "check", "view", "sign-off", "difference", "residual", "status")
    with open(args.work / "comparison.tsv", "w") as stream:
        for row in [heading] + table:
            stream.write("\t".join(field if isinstance(field, str) else number(field) for field in row) + "\n")
    print(f"{heading[0]:24} {heading[1]:9} {heading[2]:6} {heading[3]:>8} {heading[4]:>9} {heading[5]:>11} "
          f"{heading[6]:>9}  {heading[7]}")
    for port, clock, check, mine, theirs, difference, residual, status in table:
        print(f"{port:24} {clock:9} {check:6} {number(mine):>8} {number(theirs):>9} {number(difference):>11} "
              f"{number(residual):>9}  {status}")
    for clock, arrival in sorted(references.items()):
        print(f"view_timing: {clock} mean arrival {arrival:.3f} ns, expected difference +{arrival:.3f} ns on input setup "
              f"and output hold, -{arrival:.3f} ns on input hold and output setup")
    print(f"view_timing: {'FAIL' if counts['off'] else 'PASS'}, {counts['ok']} checks within {TOLERANCE} ns, "
          f"{counts['off']} off, {counts['upper']} below sign-off's upper bound for an input, "
          f"{counts['unlisted']} inputs not listed by sign-off, {counts['bound']} on reset bounds not judged")
    sys.exit(1 if counts["off"] else 0)


if __name__ == "__main__":
    main()
