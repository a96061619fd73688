#!/usr/bin/env python3
"""Lists the instances of a netlist or layout whose master is off the restricted cell list."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

MACROS = {"RM_IHPSG13_1P_64x64_c2_bm_bist"}

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign", "parameter",
    "localparam", "supply0", "supply1", "tri", "wand", "wor", "always", "initial", "specify", "defparam",
    "genvar", "generate", "endgenerate", "function", "task", "integer", "real", "time",
}


def fail(message):
    print(f"check_cell_list: {message}", file=sys.stderr)
    sys.exit(2)


def allowed_cells(path):
    if not path.is_file():
        fail(f"missing cell list {path} (run scripts/cell_list.py)")
    cells = {line.strip() for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")}
    if not cells:
        fail(f"empty cell list {path}")
    return cells | MACROS


def verilog_instances(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = set(re.findall(r"\bmodule\s+(\\\S+|\w+)", text))
    if not modules:
        fail(f"no module in {path}")
    instances = []
    inside = False
    for statement in text.split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] == "module":
            inside = True
            continue
        if tokens[0] == "endmodule":
            inside = False
            tokens = tokens[1:]
            if not tokens:
                continue
            if tokens[0] == "module":
                inside = True
                continue
        if not inside or tokens[0] in KEYWORDS:
            continue
        match = re.match(r"\s*(\\\S+|[A-Za-z_$][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_$][\w$]*)\s*(\[[^\]]*\])?\s*\(", statement, re.S)
        if not match:
            fail(f"unread statement in {path}: {' '.join(tokens)[:120]}")
        master = match.group(1)
        if master in modules:
            continue
        instances.append((match.group(3), master))
    return instances


def def_instances(path):
    text = path.read_text()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"no COMPONENTS section in {path}")
    instances = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(instances) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components, {len(instances)} read")
    return [(name, master) for name, master in instances]


def odb_instances(path):
    script = f"""
read_db {{{path}}}
set block [[[ord::get_db] getChip] getBlock]
foreach inst [$block getInsts] {{
  puts "INSTANCE [$inst getName] [[$inst getMaster] getName]"
}}
puts "END_OF_INSTANCES"
"""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        script_path = handle.name
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script_path],
                                capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"openroad could not read {path}: {error}")
    finally:
        os.unlink(script_path)
    if result.returncode != 0 or "END_OF_INSTANCES" not in result.stdout:
        fail(f"openroad could not read {path}: {result.stderr.strip()[-400:]}")
    return [tuple(line.split()[1:3]) for line in result.stdout.splitlines() if line.startswith("INSTANCE ")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("inputs", nargs="+", help="Verilog netlist (.v), DEF (.def) or OpenDB (.odb)")
    parser.add_argument("--cells", default="build/cells/allowed.txt", help="the restricted cell list")
    args = parser.parse_args()

    allowed = allowed_cells(Path(args.cells))
    off_list_total = 0
    for name in args.inputs:
        path = Path(name)
        if not path.is_file():
            fail(f"missing input {path}")
        if path.suffix == ".v":
            instances = verilog_instances(path)
        elif path.suffix == ".def":
            instances = def_instances(path)
        elif path.suffix == ".odb":
            instances = odb_instances(path)
        else:
            fail(f"unknown input kind {path}")
        if not instances:
            fail(f"no instance read from {path}")

        off_list = [(instance, master) for instance, master in instances if master not in allowed]
        for instance, master in off_list:
            print(f"{path}: off-list {master} {instance}")
        print(f"{path}: {len(instances)} instances, {len(off_list)} off the list")
        off_list_total += len(off_list)

    if off_list_total:
        sys.exit(1)


if __name__ == "__main__":
    main()
