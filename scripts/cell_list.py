#!/usr/bin/env python3
"""Restricted library views of the sg13g2 standard cells, built from the installed kit."""

import argparse
import itertools
import os
import re
import sys
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

# The rule, one line per cell class, as the fab's yield data flagged them
RULE = {
    "nand4": "four-input NAND",
    "nor4": "four-input NOR",
    "aoi5": "five-input AND-OR-INVERT",
    "delay": "delay cell",
    "buffer_drive_1": "drive-1 buffer",
    "inverter_drive_1": "drive-1 inverter",
}

# What the rule must find in this kit
EXPECTED = {
    "sg13g2_nand4_1",
    "sg13g2_nor4_1",
    "sg13g2_nor4_2",
    "sg13g2_a221oi_1",
    "sg13g2_dlygate4sd1_1",
    "sg13g2_dlygate4sd2_1",
    "sg13g2_dlygate4sd3_1",
    "sg13g2_buf_1",
    "sg13g2_inv_1",
}

# A buffer-function cell slower than this many times the fastest buffer of its drive is a delay cell
DELAY_RATIO = 2.0


def kit_lib_dir():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        sys.exit("cell_list: PDK_ROOT is not set")
    return Path(pdk_root) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lib"


# Liberty reading

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"]+|\s+', re.S)


def groups(text):
    """Yields (kind, name, start, end) of every cell group, end just past its closing brace."""
    depth = 0
    pending = []
    cell_start = None
    cell_name = None
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        if token == "{":
            depth += 1
            if depth == 2 and len(pending) >= 4 and pending[-4] == "cell" and pending[-3] == "(":
                cell_name = pending[-2].strip('"')
                cell_start = pending_start
            pending = []
            continue
        if token == "}":
            if depth == 2 and cell_name is not None:
                yield cell_name, cell_start, match.end()
                cell_name = None
            depth -= 1
            pending = []
            continue
        if depth == 1 and token == "cell":
            pending_start = text.rfind("\n", 0, match.start()) + 1
        pending.append(token)


def attribute(body, name):
    match = re.search(r"\b" + name + r'\s*:\s*"?([^";]*)"?\s*;', body)
    return match.group(1).strip() if match else None


def pins(body):
    """Pin name, direction and function of each top-level pin of a cell body."""
    found = []
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", body):
        depth = 1
        index = match.end()
        while depth and index < len(body):
            if body[index] == "{":
                depth += 1
            elif body[index] == "}":
                depth -= 1
            index += 1
        pin_body = body[match.end():index]
        top_level = re.sub(r"\{[^{}]*\}", "", pin_body)
        while re.search(r"\{[^{}]*\}", top_level):
            top_level = re.sub(r"\{[^{}]*\}", "", top_level)
        found.append({
            "name": match.group(1),
            "direction": attribute(top_level, "direction"),
            "function": attribute(top_level, "function"),
            "three_state": attribute(top_level, "three_state"),
            "max_capacitance": attribute(top_level, "max_capacitance"),
            "body": pin_body,
        })
    return found


def first_delay(pin_body):
    match = re.search(r"cell_rise\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\\?\s*\"([^\"]+)\"", pin_body, re.S)
    if not match:
        return None
    return float(match.group(1).split(",")[0])


# Boolean functions

def evaluate(function, values):
    expression = function.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("+", " or ").replace("|", " or ").replace("^", " != ")
    expression = re.sub(r"([A-Za-z_][A-Za-z_0-9]*)", lambda m: m.group(1) if m.group(1) in ("not", "and", "or") else f"values['{m.group(1)}']", expression)
    return bool(eval(expression, {"values": values}))


def truth_table(function, inputs):
    table = []
    for bits in itertools.product([False, True], repeat=len(inputs)):
        table.append(evaluate(function, dict(zip(inputs, bits))))
    return table


def negative_unate(table, count):
    for bit in range(count):
        for row in range(len(table)):
            if not row >> (count - 1 - bit) & 1:
                if table[row] < table[row | 1 << (count - 1 - bit)]:
                    return False
    return True


def describe(name, body):
    cell_pins = pins(body)
    inputs = [pin["name"] for pin in cell_pins if pin["direction"] == "input"]
    outputs = [pin for pin in cell_pins if pin["direction"] == "output"]
    sequential = re.search(r"\b(ff|latch|statetable)\s*\(", body) is not None
    info = {
        "name": name,
        "inputs": inputs,
        "combinational": len(outputs) == 1 and not sequential and outputs[0]["function"] is not None,
        "area": float(attribute(body, "area") or 0),
    }
    if info["combinational"]:
        output = outputs[0]
        info["function"] = output["function"]
        info["three_state"] = output["three_state"] is not None
        info["max_capacitance"] = float(output["max_capacitance"] or 0)
        info["delay"] = first_delay(output["body"])
        info["table"] = truth_table(output["function"], inputs)
    return info


def drive(name):
    match = re.search(r"_(\d+)$", name)
    return int(match.group(1)) if match else None


def classify(cells):
    """Maps each cell that the rule removes to its class."""
    removed = {}
    simple = [c for c in cells.values() if c["combinational"] and not c["three_state"] and len(c["inputs"]) == 1]
    buffers = [c for c in simple if c["table"] == [False, True]]
    inverters = [c for c in simple if c["table"] == [True, False]]

    # delay cells: a buffer's function, far slower than the fastest buffer of the same drive
    fastest = {}
    for cell in buffers:
        key = cell["max_capacitance"]
        if cell["delay"] is not None:
            fastest[key] = min(fastest.get(key, cell["delay"]), cell["delay"])
    for cell in buffers:
        if cell["delay"] is not None and cell["delay"] > DELAY_RATIO * fastest[cell["max_capacitance"]]:
            removed[cell["name"]] = "delay"

    # drive from the output's capacitance limit, checked against the kit's name suffix
    unit = min(c["max_capacitance"] for c in buffers + inverters if c["name"] not in removed)
    for cell in buffers + inverters:
        if cell["name"] in removed:
            continue
        strength = round(cell["max_capacitance"] / unit)
        if strength != drive(cell["name"]):
            sys.exit(f"cell_list: {cell['name']} drives {strength} by its capacitance limit, not as named")
        if strength == 1:
            removed[cell["name"]] = "buffer_drive_1" if cell in buffers else "inverter_drive_1"

    for cell in cells.values():
        if not cell["combinational"] or cell["three_state"] or cell["name"] in removed:
            continue
        count = len(cell["inputs"])
        table = cell["table"]
        if count == 4 and table.count(False) == 1 and not table[-1]:
            removed[cell["name"]] = "nand4"
        elif count == 4 and table.count(True) == 1 and table[0]:
            removed[cell["name"]] = "nor4"
        elif count == 5 and negative_unate(table, count) and table.count(True) > 1 and table.count(False) > 1:
            removed[cell["name"]] = "aoi5"
    return removed


def restrict(text, keep):
    pieces = []
    position = 0
    for name, start, end in groups(text):
        if name in keep:
            continue
        pieces.append(text[position:start])
        position = end
        while position < len(text) and text[position] == "\n":
            position += 1
    pieces.append(text[position:])
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/cells", help="output folder")
    parser.add_argument("--expect", default=None, help="file naming the removal set, in place of the built-in one")
    args = parser.parse_args()

    lib_dir = kit_lib_dir()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    removal_sets = {}
    texts = {}
    for corner in CORNERS:
        path = lib_dir / f"sg13g2_stdcell_{corner}.lib"
        if not path.is_file():
            sys.exit(f"cell_list: missing {path}")
        text = path.read_text()
        cells = {name: describe(name, text[start:end]) for name, start, end in groups(text)}
        if not cells:
            sys.exit(f"cell_list: no cell read from {path}")
        texts[corner] = (text, cells)
        removal_sets[corner] = classify(cells)

    # every corner must remove the same cells
    reference = removal_sets[CORNERS[0]]
    for corner in CORNERS[1:]:
        if removal_sets[corner] != reference:
            sys.exit(f"cell_list: {corner} removes {sorted(removal_sets[corner])}, {CORNERS[0]} removes {sorted(reference)}")

    # each class of the rule must be found
    found_classes = set(reference.values())
    for rule_class, text in RULE.items():
        if rule_class not in found_classes:
            sys.exit(f"cell_list: no {text} found in the kit")

    expected = EXPECTED
    if args.expect:
        if not Path(args.expect).is_file():
            sys.exit(f"cell_list: missing {args.expect}")
        lines = Path(args.expect).read_text().splitlines()
        expected = {line.split()[0] for line in lines if line.strip() and not line.startswith("#")}
    if expected != set(reference):
        missing = sorted(expected - set(reference))
        extra = sorted(set(reference) - expected)
        sys.exit(f"cell_list: the rule found a different set: not found {missing}, not expected {extra}")

    for name in sorted(reference):
        print(f"removed {name:24s} {RULE[reference[name]]}")

    for corner in CORNERS:
        text, cells = texts[corner]
        restricted = restrict(text, set(cells) - set(reference))
        header = f"/* Generated by scripts/cell_list.py from the kit's sg13g2_stdcell_{corner}.lib; removed: {' '.join(sorted(reference))} */\n"
        target = out / f"sg13g2_stdcell_{corner}.lib"
        target.write_text(header + restricted)
        left = {name for name, _, _ in groups(restricted)}
        if left != set(cells) - set(reference):
            sys.exit(f"cell_list: {target} holds the wrong cells")
        print(f"wrote {target} ({len(left)} cells)")

    allowed = sorted(set(texts[CORNERS[0]][1]) - set(reference))
    (out / "dont_use.txt").write_text("# Generated by scripts/cell_list.py\n" + "\n".join(sorted(reference)) + "\n")
    (out / "allowed.txt").write_text("# Generated by scripts/cell_list.py\n" + "\n".join(allowed) + "\n")
    print(f"wrote {out / 'dont_use.txt'} and {out / 'allowed.txt'} ({len(allowed)} cells)")


if __name__ == "__main__":
    main()
