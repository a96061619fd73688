#!/usr/bin/env python3
"""Fails a placed acs_core on unconstrained endpoints, unmatched constraints, illegal placement or open supplies."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
LIBS = [ROOT / "build/cells/sg13g2_stdcell_slow_1p08V_125C.lib",
        KIT / "sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"]

# OpenSTA's words for an SDC object or option that matched nothing
UNMATCHED = re.compile(r"\[(?:WARNING|ERROR) (STA-(?:0349|0351|0361|0363|0366|0471|0472|0473|0474))\].*")
SETUP_WARNING = re.compile(r"^Warning: There (?:is|are) (\d+) (.*?)\.?$")
MARKERS = ["constraints read", "setup done", "end"]
LAYOUT_MARKERS = ["placement done", "grid VDD done", "grid VSS done"]

failures = []


def report(ok, name, detail):
    print(f"flow_checks: {'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def run_mode(args, mode, layout):
    log = args.work / f"{mode}.log"
    environment = dict(os.environ, ACS_CHECK_ODB=str(args.odb.resolve()), ACS_CHECK_LIBS=" ".join(str(lib) for lib in args.lib),
                       ACS_CHECK_MODE=mode, ACS_CHECK_SDC=str(args.sdc.resolve()), ACS_CONSTRAINTS=str(ROOT / "constraints"),
                       ACS_CHECK_WORK=str(args.work.resolve()), ACS_CHECK_LAYOUT="1" if layout else "0")
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), str(ROOT / "scripts/flow_checks.tcl")]
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        report(False, f"{mode} run", f"openroad did not finish: {error}")
        return
    text = log.read_text()
    lines = text.splitlines()
    seen = {line[len("acs check: "):] for line in lines if line.startswith("acs check: ")}
    needed = MARKERS + (LAYOUT_MARKERS if layout else [])
    missing = [marker for marker in needed if marker not in seen]
    report(result.returncode == 0 and not missing, f"{mode} run",
           f"exit {result.returncode}, log {log}" + (f", stopped before '{missing[0]}'" if missing else ""))

    section = text.split("acs check: constraints\n", 1)[-1].split("acs check: constraints read", 1)[0]
    unmatched = [match.group(0) for match in UNMATCHED.finditer(section)]
    report(not unmatched, f"{mode} constraints match", f"{len(unmatched)} unmatched" + "".join(f"\n    {u}" for u in unmatched[:10]))

    setup = text.split("acs check: setup\n", 1)[-1].split("acs check: setup done", 1)[0]
    tied = {line.split()[-1] for line in lines if line.startswith("acs check: tied spare clock ")}
    problems = []
    setup_lines = setup.splitlines()
    for index, match in ((i, SETUP_WARNING.match(line)) for i, line in enumerate(setup_lines)):
        if not match:
            continue
        # Tied-off spare flip-flops are unclocked by plan; any other unclocked pin still fails
        if match.group(2).startswith("unclocked register/latch pins"):
            listed = [line.strip() for line in setup_lines[index + 1:index + 1 + int(match.group(1))]]
            others = [pin for pin in listed if pin not in tied]
            if len(listed) == int(match.group(1)) and not others:
                print(f"flow_checks: NOTE {mode}: {len(listed)} unclocked pins, all of tied-off spare flip-flops")
                continue
        problems.append(f"{match.group(1)} {match.group(2)}")
    report("acs check: setup done" in text and not problems, f"{mode} check_setup",
           "clean" if not problems else "; ".join(problems) + "\n" + "\n".join("    " + l for l in setup.splitlines()[:30]))

    if layout:
        placement = text.split("acs check: placement\n", 1)[-1].split("acs check: placement done", 1)[0]
        errors = [line for line in placement.splitlines() if re.search(r"\[(WARNING|ERROR) DPL", line) or "violation" in line.lower()]
        report("acs check: placement done" in text and not errors, "check_placement",
               "legal" if not errors else "\n".join("    " + e for e in errors[:20]))
        for net in ("VDD", "VSS"):
            grid = text.split(f"acs check: grid {net}\n", 1)[-1].split(f"acs check: grid {net} done", 1)[0]
            connected = f"All shapes on net {net} are connected" in grid
            warnings = [line for line in grid.splitlines() if re.search(r"\[(WARNING|ERROR) PSM", line)]
            report(connected and not warnings, f"check_power_grid {net}",
                   "connected" if connected and not warnings else "\n".join("    " + w for w in (warnings or ["no PSM-0040 line"])[:20]))


def check_logs(folder):
    logs = sorted(folder.glob("*.log")) if folder.is_dir() else []
    if not logs:
        report(False, "flow logs", f"no logs in {folder}")
        return
    found = []
    for log in logs:
        for match in UNMATCHED.finditer(log.read_text(errors="replace")):
            found.append(f"{log.name}: {match.group(0)}")
    report(not found, "flow log constraints", f"{len(logs)} logs, {len(found)} unmatched" + "".join(f"\n    {f}" for f in found[:20]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", type=Path)
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints/acs_core.sdc")
    parser.add_argument("--lib", type=Path, action="append")
    parser.add_argument("--logs", type=Path, help="the flow's log folder of this database")
    parser.add_argument("--modes", default="flow,func,shift")
    parser.add_argument("--work", type=Path, default=ROOT / "build/ci/flow_checks")
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()
    args.lib = args.lib or LIBS

    for path in [args.odb, args.sdc, *args.lib]:
        if not path.is_file():
            print(f"flow_checks: ERROR cannot read {path}")
            sys.exit(2)
    args.work.mkdir(parents=True, exist_ok=True)

    for index, mode in enumerate(args.modes.split(",")):
        run_mode(args, mode, index == 0)
    if args.logs:
        check_logs(args.logs)

    if failures:
        print(f"flow_checks: FAIL {len(failures)} misses on {args.odb}")
        sys.exit(1)
    print(f"flow_checks: PASS {args.odb}")


if __name__ == "__main__":
    main()
