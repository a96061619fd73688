#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a netlist in Icarus and checks each flop on the way."""

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v", KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
          KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
          KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
CHAIN_LINE = re.compile(r"^Scan chain '([^']+)' has (\d+) cells \((\d+) bits\)")
CELL_LINE = re.compile(r"^\s+(\S+)(?:\s+\((\S+),\s*(rising|falling)\))?\s*$")
FLOW_CHAIN_LINE = re.compile(r"^chain (\d+) (\S+) (\S+) (\S+) (\d+)$")
SEQUENTIAL = re.compile(r"^module (sg13g2_(?:s?df|dl[hl])\w*) ", re.M)


def stop(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def delayed_models(work, delay_ns):
    """A run-time copy of the kit's cell models in which every flop and latch output has a delay.

    With zero-delay outputs, a flop behind a clock gate or a deeper tree branch takes its clock
    edge some delta cycles after the flop ahead of it in the chain has changed, and captures the new
    bit instead of the old one. The copy stays in the work folder.
    """
    source = MODELS[1]
    if not source.is_file():
        stop(f"cannot read cell models {source}")
    text = source.read_text()
    sequential = SEQUENTIAL.findall(text)
    text, outputs = re.subn(r"^(\s*)buf \((Q(?:_N)?), (int_fwire_IQN?)\);", rf"\1buf #({delay_ns}) (\2, \3);", text, flags=re.M)
    delayed = len(re.findall(rf"buf #\({delay_ns}\) \(Q, ", text))
    if not sequential or delayed != len(sequential):
        stop(f"{source}: {len(sequential)} flop and latch models, {delayed} outputs delayed")
    copy = work / "sg13g2_stdcell_q_delay.v"
    copy.write_text(text)
    return [MODELS[0], copy, *MODELS[2:]]


def read_chains(path):
    """Chains of a report_dft_plan -verbose report, or of the flow's chain list; cells from the scan input on."""
    if not path.is_file():
        stop(f"cannot read chain report {path}")
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        header = CHAIN_LINE.match(line)
        if header:
            chains.append({"name": header.group(1), "length": int(header.group(2)), "cells": [], "clocks": set()})
            continue
        header = FLOW_CHAIN_LINE.match(line)
        if header:
            chains.append({"name": f"chain_{header.group(1)}", "length": int(header.group(5)), "cells": [],
                           "clocks": {(header.group(4), "rising")}, "scan_in": header.group(2), "scan_out": header.group(3)})
            continue
        if not line.strip() or line.startswith("#") or line.startswith("*") or re.match(r"^(Number of chains|Clock domain|Report DFT|Preview DFT)", line):
            continue
        cell = CELL_LINE.match(line)
        if not cell or not chains:
            stop(f"{path}:{number}: unparsed line '{line}'")
        chains[-1]["cells"].append(cell.group(1))
        if cell.group(2):
            chains[-1]["clocks"].add((cell.group(2), cell.group(3)))
    if not chains:
        stop(f"{path} lists no scan chain")
    for chain in chains:
        if len(chain["cells"]) != chain["length"]:
            stop(f"chain {chain['name']} lists {len(chain['cells'])} cells against its stated {chain['length']}")
    return chains


def read_ports(netlist, top):
    text = netlist.read_text()
    module = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not module:
        stop(f"{netlist} has no module {top}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", module.group(1), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    if not ports:
        stop(f"no ports found on {top}")
    return ports


def escaped(path):
    """A flat instance name as a Verilog hierarchical reference below dut."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", path):
        return path
    return "\\" + path.replace("\\", "") + " "


def port_bit(pattern, index):
    return pattern.format(index=index)


def write_bench(path, top, ports, chains, args, passes):
    clocks = dict(pair.split("=", 1) for pair in args.clock)
    holds = dict(pair.split("=", 1) for pair in args.hold)
    longest = max(chain["length"] for chain in chains)
    count = len(chains)

    # Pattern bits, index (pass * chains + chain) * longest + bit, bit 0 shifted in first
    table = path.with_suffix(".bits")
    words = []
    for bits_of_pass in passes:
        for chain in chains:
            bits = bits_of_pass[chain["name"]]
            words += [str(bit) for bit in bits] + ["0"] * (longest - len(bits))
    table.write_text("\n".join(words) + "\n")

    lines = ["`timescale 1ns / 1ps", "module scan_shift_tb;"]
    for name, (direction, width) in ports.items():
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {width} {name};")
    lines.append(f"  {top} dut (" + ", ".join(f".{name}({name})" for name in ports) + ");")
    lines.append(f"  reg pattern [0:{len(words) - 1}];")
    lines.append("  integer errors = 0;")
    lines.append("  integer pass;")
    lines.append("  integer step;")
    lines.append("  reg clock = 1'b0;")
    lines.append(f"  always #({args.period_ns / 2.0}) clock = ~clock;")

    # Clock ports follow one shift clock, in phase; other inputs are held
    clock_ports = set()
    for chain in chains:
        for clock, edge in chain["clocks"]:
            port = clocks.get(clock, clock)
            if port not in ports:
                stop(f"clock {clock} of chain {chain['name']} has no port (give --clock {clock}=PORT)")
            if edge != "rising":
                stop(f"chain {chain['name']} shifts on the {edge} edge of {clock}, which this bench does not drive")
            clock_ports.add(port)
    for port in sorted(clock_ports):
        lines.append(f"  always @(*) {port} = clock;")

    scan_inputs = []
    scan_outputs = []
    for chain in chains:
        index = int(re.search(r"(\d+)$", chain["name"]).group(1))
        scan_inputs.append(chain.get("scan_in", port_bit(args.scan_in, index)))
        scan_outputs.append(chain.get("scan_out", port_bit(args.scan_out, index)))
        for bit in (scan_inputs[-1], scan_outputs[-1]):
            if bit.split("[")[0] not in ports:
                stop(f"chain {chain['name']} needs port {bit}")

    # Every flop holds the bit that its place in the chain gives it
    lines.append("  task check_flops;")
    lines.append("    begin")
    for number, chain in enumerate(chains):
        length = chain["length"]
        for position, cell in enumerate(chain["cells"]):
            bit = f"pattern[(pass * {count} + {number}) * {longest} + {length - 1 - position}]"
            reference = f"dut.{escaped(cell)}.Q"
            label = cell.replace("\\", "")
            lines.append(f"      if ({reference} !== {bit}) begin errors = errors + 1; if (errors <= 40) "
                         f"$display(\"SCAN_SHIFT FAIL pass %0d chain {chain['name']} position {position} {label}: %b, expected %b\", pass, {reference}, {bit}); end")
    lines.append("    end")
    lines.append("  endtask")

    # Each scan output shows the previous pass's bits in the order they went in
    lines.append("  task check_outputs;")
    lines.append("    begin")
    for number, chain in enumerate(chains):
        bit = f"pattern[((pass - 1) * {count} + {number}) * {longest} + step]"
        output = scan_outputs[number]
        lines.append(f"      if (step < {chain['length']} && {output} !== {bit}) begin errors = errors + 1; if (errors <= 40) "
                     f"$display(\"SCAN_SHIFT FAIL pass %0d chain {chain['name']} shift-out bit %0d on {output}: %b, expected %b\", pass - 1, step, {output}, {bit}); end")
    lines.append("    end")
    lines.append("  endtask")

    lines.append("  initial begin")
    lines.append(f"    $readmemb(\"{table.resolve()}\", pattern);")
    driven = clock_ports | {bit.split("[")[0] for bit in scan_inputs}
    for name, (direction, width) in ports.items():
        if direction == "input" and name not in driven:
            lines.append(f"    {name} = {holds.get(name, '0')};")
    for bit in scan_inputs:
        lines.append(f"    {bit} = 1'b0;")

    # Shift in at the falling edge; a shorter chain gets its bits last
    lines.append("    @(negedge clock);")
    lines.append(f"    for (pass = 0; pass <= {len(passes)}; pass = pass + 1) begin")
    lines.append(f"      for (step = 0; step < {longest}; step = step + 1) begin")
    lines.append("        if (pass > 0) check_outputs;")
    for number, chain in enumerate(chains):
        offset = longest - chain["length"]
        lines.append(f"        {scan_inputs[number]} = (pass < {len(passes)} && step >= {offset}) ? "
                     f"pattern[(pass * {count} + {number}) * {longest} + step - {offset}] : 1'b0;")
    lines.append("        @(negedge clock);")
    lines.append("      end")
    lines.append(f"      if (pass < {len(passes)}) check_flops;")
    lines.append("    end")
    lines.append(f"    if (errors == 0) $display(\"SCAN_SHIFT PASS {count} chains, {sum(c['length'] for c in chains)} flops, {len(passes)} patterns\");")
    lines.append("    else $display(\"SCAN_SHIFT FAIL %0d mismatches\", errors);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="flat scan-inserted netlist")
    parser.add_argument("chains", type=Path, help="chain list of flow/scan_stitch.tcl, or a report_dft_plan -verbose report")
    parser.add_argument("--top", default="acs_core")
    parser.add_argument("--scan-in", default="scan_in[{index}]", help="scan input of chain NAME_index")
    parser.add_argument("--scan-out", default="scan_out[{index}]")
    parser.add_argument("--clock", action="append", default=[], metavar="CLOCK=PORT", help="port of a clock in the report")
    parser.add_argument("--hold", action="append", default=None, metavar="PORT=VALUE")
    parser.add_argument("--chain-count", type=int, help="number of chains that the netlist must have")
    parser.add_argument("--period-ns", type=float, default=40.0)
    parser.add_argument("--work", type=Path, default=ROOT / "build/ci/scan_shift")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--q-delay-ns", type=float, default=0.1, help="output delay of every flop and latch model")
    args = parser.parse_args()
    if args.hold is None:
        args.hold = ["test_mode=1", "scan_en=1", "core_rst_n=1", "link_rst_n=1"]

    if not args.netlist.is_file():
        stop(f"cannot read netlist {args.netlist}")
    chains = read_chains(args.chains)
    if args.chain_count is not None and len(chains) != args.chain_count:
        stop(f"{len(chains)} chains in {args.chains}, {args.chain_count} expected")
    ports = read_ports(args.netlist, args.top)

    # Pass k shifts bit k of each flop's place, so any two flops differ in some pass and every
    # swap shows; a random pass follows
    generator = random.Random(1)
    longest = max(chain["length"] for chain in chains)
    passes = [{chain["name"]: [(place >> k) & 1 for place in range(chain["length"])] for chain in chains}
              for k in range(max(1, (longest - 1).bit_length()))]
    passes.append({chain["name"]: [generator.randint(0, 1) for _ in range(chain["length"])] for chain in chains})

    args.work.mkdir(parents=True, exist_ok=True)
    bench = args.work / "scan_shift_tb.v"
    write_bench(bench, args.top, ports, chains, args, passes)
    image = (args.work / "scan_shift.vvp").resolve()
    models = delayed_models(args.work, args.q_delay_ns)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", str(image), str(bench), str(args.netlist), *map(str, models)]
    result = subprocess.run(command, capture_output=True, text=True)
    # The kit's cell models draw 'sorry' notes for specify paths, which Icarus skips
    notes = [line for line in (result.stdout + result.stderr).splitlines() if "sorry: ifnone" not in line]
    (args.work / "compile.log").write_text("\n".join(notes) + "\n")
    if result.returncode != 0 or not image.is_file():
        print("\n".join(notes[:30]))
        stop(f"iverilog exit {result.returncode}")

    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        stop(f"simulation past {args.timeout} s")
    output = result.stdout + result.stderr
    (args.work / "run.log").write_text(output)
    lines = [line for line in output.splitlines() if line.startswith("SCAN_SHIFT") or re.search(r"\b(ERROR|error)\b", line)]
    print("\n".join(lines[:40]))
    if result.returncode != 0 or any("FAIL" in line or "rror" in line for line in lines) or not any("PASS" in line for line in lines):
        stop(f"exit {result.returncode}, log {args.work / 'run.log'}")
    for chain in chains:
        print(f"scan_shift: chain {chain['name']} {chain['length']} flops, clocks {sorted(chain['clocks'])}")
    print("scan_shift: PASS")


if __name__ == "__main__":
    main()
