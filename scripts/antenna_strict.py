#!/usr/bin/env python3
"""Runs the kit's antenna deck in a stricter form on a GDS and counts its violations.

The kit's antenna deck decides whether a gate has a protecting diode from the whole net, so a driver's
diffusion that only a higher metal joins protects the lower metals' ratios too. The stricter form
counts a diffusion only once the metals up to the one being judged join it, as they do while the
wafer is built: for each metal and via the net's ratio is zero if a diffusion over 0.16 um2 is joined
at that level, and otherwise it is judged against the limit without a diode (Ant.b and Ant.d, 200).

The deck is written at run time from the kit as installed, by three substitutions that must each
match once, so a changed deck stops the check instead of running the kit's own rules. The check
fails on any violation, on a missing rule category, on a KLayout error and on a report that cannot
be read.
"""

import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# (pattern, replacement): the diode flag is never set, each metal's ratio evaluation sees the
# diffusion joined up to that metal, and a net that has it gets a ratio of zero at that level
SUBSTITUTIONS = [
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    ("{ var => eval(layer.to_s) },", "{ \"d\" => diode, var => eval(layer.to_s) },"),
    ("area(#{var}) / area)", "area(d) > 0.16 ? 0 : area(#{var}) / area)"),
]
SCRIPT_DIR_LINE = "script_dir = File.expand_path(File.dirname(__FILE__))"

# Every rule category that the deck reports: Ant.a, Ant.c, Ant.b and Ant.e for seven metals, Ant.d
# and Ant.f for six vias, and Ant.g to Ant.i
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
EXPECTED = {"Ant.a", "Ant.c"} | {f"Ant.{rule}_{metal}" for rule in "be" for metal in METALS} \
    | {f"Ant.{rule}_{via}" for rule in "df" for via in VIAS} | {"Ant.g", "Ant.h", "Ant.i"}


def fail(message, code=2):
    print(f"antenna_strict: FAIL {message}")
    sys.exit(code)


def write_deck(kit_deck, out):
    try:
        text = kit_deck.read_text()
    except OSError as error:
        fail(f"cannot read the kit's antenna deck: {error}")
    for pattern, replacement in SUBSTITUTIONS:
        if text.count(pattern) != 1:
            fail(f"the kit's antenna deck has {text.count(pattern)} places of '{pattern}', expected 1")
        text = text.replace(pattern, replacement)
    if text.count(SCRIPT_DIR_LINE) != 1:
        fail(f"the kit's antenna deck has no single line '{SCRIPT_DIR_LINE}'")
    text = text.replace(SCRIPT_DIR_LINE, f"script_dir = '{kit_deck.parent}'")
    out.write_text(text)


def read_report(report):
    """Returns {category: item count} and the categories' descriptions."""
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the report {report}: {error}")
    categories = {}
    descriptions = {}
    top = root.find("categories")
    if top is None:
        fail(f"{report}: no categories section")
    pending = list(top.findall("category"))
    while pending:
        category = pending.pop()
        name = category.findtext("name")
        if name is None:
            fail(f"{report}: a category without a name")
        categories[name] = 0
        descriptions[name] = (category.findtext("description") or "").strip()
        for sub in category.findall("categories"):
            pending.extend(sub.findall("category"))
    items = root.find("items")
    if items is None:
        fail(f"{report}: no items section")
    for item in items.iter("item"):
        name = (item.findtext("category") or "").strip().strip("'")
        if name not in categories:
            fail(f"{report}: an item of the unknown category '{name}'")
        categories[name] += 1
    return categories, descriptions


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", type=Path)
    parser.add_argument("--top", default="acs_core")
    parser.add_argument("--work", type=Path, required=True, help="folder for the deck, its log and report")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    kit_deck = Path(pdk_root) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    if not args.gds.is_file():
        fail(f"no layout {args.gds}")
    args.work.mkdir(parents=True, exist_ok=True)
    deck = args.work / "antenna_strict.drc"
    report = args.work / "antenna_strict.lyrdb"
    log = args.work / "antenna_strict.log"
    report.unlink(missing_ok=True)
    write_deck(kit_deck, deck)

    command = [args.klayout, "-b", "-r", str(deck), "-rd", f"input={args.gds.resolve()}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report.resolve()}", "-rd", f"threads={args.threads}"]
    with log.open("w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, check=False)
        except OSError as error:
            fail(f"cannot run {args.klayout}: {error}")
    if result.returncode != 0:
        fail(f"KLayout ended with code {result.returncode}, log {log}")
    if not report.is_file():
        fail(f"KLayout wrote no report, log {log}")

    categories, descriptions = read_report(report)
    missing = sorted(EXPECTED - set(categories))
    if missing:
        fail(f"{report}: rule categories missing: {', '.join(missing)}")
    violations = {name: count for name, count in categories.items() if count}
    for name, count in sorted(violations.items()):
        print(f"antenna_strict: {count} violations of {name} ({descriptions[name]})")
    total = sum(violations.values())
    summary = f"{total} violations in {len(categories)} rule categories, {args.gds}, report {report}"
    if total:
        fail(summary, 1)
    print(f"antenna_strict: PASS, {summary}")


if __name__ == "__main__":
    main()
