#!/usr/bin/env python3
"""Compares the port slack of the Liberty views in a wrapper with flat timing of the block in the same wrapper."""

import argparse
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

MODE = "func"
ROOT = Path(__file__).resolve().parent.parent

# A view may be at most this much more optimistic or more pessimistic than flat timing, in ns
OPTIMISTIC = 0.020
PESSIMISTIC = 0.100

TIME_LIMIT = 1800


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


def run_side(tool, environment, work, side):
    result = work / f"{side}.tsv"
    result.unlink(missing_ok=True)
    log_path = work / f"{side}.log"
    environment = dict(os.environ, **environment, ACS_SIDE=side, ACS_WORK=str(work), ACS_OUT=str(result),
                       ACS_FLOW=str(ROOT / "flow"))
    command = [tool, "-no_splash", "-exit", str(ROOT / "scripts" / "view_timing.tcl")]
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT).returncode
    except FileNotFoundError:
        stop(f"no {tool} on the path")
    except subprocess.TimeoutExpired:
        stop(f"the {side} side ran past {TIME_LIMIT} s, see {log_path}")
    text = log_path.read_text()
    if status != 0 or re.search(r"^(\[ERROR|Error)", text, re.M) or not result.is_file():
        stop(f"the {side} side failed (exit {status}), see {log_path}")
    return read_slacks(result)


def read_slacks(path):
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


def group(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare(corner, view, flat):
    """Rows of (port, clock, check, view, flat, residual) and the failures among them."""
    if set(view) != set(flat):
        stop(f"{corner}: the view and flat timing differ in ports and clocks: "
             f"{' '.join(sorted(f'{port}/{clock}' for port, clock in set(view) ^ set(flat)))}")
    rows, failures = [], []
    for (port, clock), mine in sorted(view.items()):
        theirs = flat[port, clock]
        for check in ("setup", "hold"):
            if mine[check] is None and theirs[check] is None:
                continue
            if mine[check] is None or theirs[check] is None:
                failures.append(f"{corner} {check} {port} {clock}: view {mine[check]}, flat {theirs[check]}, "
                                f"one side has no path")
                continue
            # Both slacks are rounded to 0.1 ps, hence the small allowance at each limit
            residual = mine[check] - theirs[check]
            rows.append((port, clock, check, mine[check], theirs[check], residual))
            if residual > OPTIMISTIC + 5e-5:
                failures.append(f"{corner} {check} {port} {clock}: view {mine[check]:.3f}, flat {theirs[check]:.3f}, "
                                f"optimistic by {residual:.3f} ns")
            elif residual < -PESSIMISTIC - 5e-5:
                failures.append(f"{corner} {check} {port} {clock}: view {mine[check]:.3f}, flat {theirs[check]:.3f}, "
                                f"pessimistic by {-residual:.3f} ns")
    return rows, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True, help="folder of acs_core_CORNER.lib, _early.lib and .spef")
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("NAME", "LIBS"),
                        help="corner name and its cell Liberty files, separated by spaces")
    parser.add_argument("--netlist", type=Path, required=True, help="the block's netlist, acs_core.v")
    parser.add_argument("--limits", type=Path, default=ROOT / "signoff" / "acs_core.limits.toml")
    parser.add_argument("--work", type=Path, default=Path("build/view_timing"))
    args = parser.parse_args()

    limits = read_limits(args.limits)
    read_file(args.netlist)

    table, failures = [], []
    for corner, libs in args.corner:
        libs = libs.split()
        for path in libs:
            read_file(Path(path))
        late = args.views / f"acs_core_{corner}.lib"
        early = args.views / f"acs_core_{corner}_early.lib"
        spef = args.views / f"acs_core_{corner}.spef"
        for path in (late, early, spef):
            read_file(path)
        work = args.work / corner
        work.mkdir(parents=True, exist_ok=True)
        (work / "limits.tsv").write_text("".join("\t".join(str(field) for field in line) + "\n" for line in limits))
        common = dict(ACS_CELL_LIBS=" ".join(libs), ACS_LIMITS=str(work / "limits.tsv"))
        view = run_side("sta", dict(common, ACS_VIEW_LIB=str(late), ACS_VIEW_EARLY_LIB=str(early)), work, "view")
        flat = run_side("sta", dict(common, ACS_NETLIST=str(args.netlist), ACS_SPEF=str(spef)), work, "flat")
        rows, missed = compare(corner, view, flat)
        table.extend((corner,) + row for row in rows)
        failures.extend(missed)
        with open(work / "comparison.tsv", "w") as stream:
            stream.write("port\tclock\tcheck\tview\tflat\tresidual\n")
            for port, clock, check, mine, theirs, residual in rows:
                stream.write(f"{port}\t{clock}\t{check}\t{mine:.4f}\t{theirs:.4f}\t{residual:+.4f}\n")

    # Residual is view less flat slack, so a positive one is optimistic
    groups = {}
    for corner, port, clock, check, mine, theirs, residual in table:
        key = (corner, group(port), clock, check)
        low, high, count = groups.get(key, (residual, residual, 0))
        groups[key] = (min(low, residual), max(high, residual), count + 1)
    print(f"{'corner':17} {'ports':20} {'clock':9} {'check':6} {'count':>5} {'residual ns':>17}")
    for (corner, name, clock, check), (low, high, count) in sorted(groups.items()):
        print(f"{corner:17} {name:20} {clock:9} {check:6} {count:5} {low:+8.3f} {high:+8.3f}")
    for failure in failures:
        print(f"view_timing: FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    corners = f"{len(args.corner)} corner{'s' if len(args.corner) > 1 else ''}"
    print(f"view_timing: {verdict}, {len(table)} checks at {corners}, {len(failures)} beyond "
          f"{OPTIMISTIC * 1000:.0f} ps optimistic or {PESSIMISTIC * 1000:.0f} ps pessimistic")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
