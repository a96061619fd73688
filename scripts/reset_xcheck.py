#!/usr/bin/env python3
"""Runs the four-state reset check of acs_core in Icarus with the kit's cell and SRAM models."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v", KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
          KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
          KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]


def stop(message):
    print(f"reset_xcheck: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, default=ROOT, help="checkout whose design.json and RTL are simulated")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=CASE",
                        help="simulate CASE in place of the design file FILE")
    parser.add_argument("--work", type=Path, default=ROOT / "build/ci/reset_xcheck")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    design = json.loads((args.root / "design.json").read_text())
    files = [args.root / name for name in design["files"]]
    for pair in args.replace:
        original, case = pair.split("=", 1)
        if args.root / original not in files:
            stop(f"{original} is not a design file")
        files[files.index(args.root / original)] = Path(case).resolve()
    sources = files + MODELS + [ROOT / "scripts/reset_xcheck_tb.sv"]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        stop(f"missing {missing}")

    args.work.mkdir(parents=True, exist_ok=True)
    image = (args.work / "reset_xcheck.vvp").resolve()
    compile_log = args.work / "compile.log"
    includes = [f"-I{args.root / folder}" for folder in design.get("inc", [])]
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_xcheck_tb", "-o", str(image), *includes, *map(str, sources)]
    result = subprocess.run(command, capture_output=True, text=True)
    compile_log.write_text(result.stdout + result.stderr)
    # The kit's cell models draw 'sorry' notes for specify paths, which Icarus skips
    notes = [line for line in (result.stdout + result.stderr).splitlines() if "sorry: ifnone" not in line]
    if result.returncode != 0 or not image.is_file():
        print("\n".join(notes[:30]))
        stop(f"iverilog exit {result.returncode}, log {compile_log}")

    run_log = args.work / "run.log"
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=args.timeout, cwd=args.work)
    except subprocess.TimeoutExpired:
        stop(f"simulation past {args.timeout} s")
    output = result.stdout + result.stderr
    run_log.write_text(output)
    lines = output.splitlines()
    for line in lines:
        if line.startswith("RESET_XCHECK") or re.search(r"\b(ERROR|Error|error)\b", line):
            print(line)
    failed = [line for line in lines if line.startswith("RESET_XCHECK FAIL") or re.search(r"\b(ERROR|Error|error)\b", line)]
    passed = any(line.startswith("RESET_XCHECK PASS") for line in lines)
    if result.returncode != 0 or failed or not passed:
        stop(f"exit {result.returncode}, {len(failed)} failing lines, log {run_log}")
    print("reset_xcheck: PASS")


if __name__ == "__main__":
    main()
