#!/usr/bin/env python3
"""Antenna ratios of a GDS by a stricter run of the kit's antenna deck.

The kit's deck counts a diode, or a driver's diffusion, on a net however
high the metal that joins it to the gate. This run makes a copy of the deck
in which a diffusion protects a gate only on the layers at which it is
already joined, the way the metal is etched, and fails on any marker of the
antenna rules (Ant.a to Ant.i).

    antenna_strict.py --gds GDS --top CELL --out FOLDER [--threads N]
    antenna_strict.py --make-test-gds GDS KIND
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK_DIR = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# Each edit of the kit's deck, with the number of places it must change
DECK_EDITS = [
    ("diode flag", r"area\(d\) > 0\.16 \? 1 : 0", lambda match: "0", 1),
    ("diode in each layer's nets", r"\{ var =>", lambda match: '{ "d" => diode, var =>', 1),
    ("layer area zero once joined to a diode", r"area\(#\{var\}\)",
     lambda match: "area(d) > 0.16 ? 0 : " + match.group(0), 1),
]


def make_deck(deck_dir, path):
    with open(os.path.join(deck_dir, "antenna.drc")) as stream:
        text = stream.read()
    for label, pattern, replacement, count in DECK_EDITS:
        text, made = re.subn(pattern, replacement, text)
        if made != count:
            sys.exit(f"FAIL antenna-deck the edit '{label}' changed {made} places of the kit's deck, not {count}")
    # The rule values are read from the kit's folder, not from the copy's
    text, made = re.subn(r"^( *)script_dir = .*$", lambda match: f"{match.group(1)}script_dir = '{deck_dir}'",
                         text, flags=re.MULTILINE)
    if made != 1:
        sys.exit(f"FAIL antenna-deck the rule folder was set in {made} places, not 1")
    with open(path, "w") as stream:
        stream.write(text)


def read_markers(report):
    """Categories of the report and the markers of each, as (category, text) pairs."""
    root = ElementTree.parse(report).getroot()
    categories = [element.findtext("name") for element in root.iter("category")]
    markers = []
    items = root.find("items")
    if items is None:
        raise ValueError("no items section")
    for item in items.findall("item"):
        category = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        markers.append((category, " ".join(values)))
    return categories, markers


def run_check(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    # The deck reads paths from the layout's folder: give them whole
    arguments.out = os.path.abspath(arguments.out)
    arguments.gds = os.path.abspath(arguments.gds)
    deck = os.path.join(arguments.out, "antenna_strict.drc")
    report = os.path.join(arguments.out, "antenna_strict.lyrdb")
    log = os.path.join(arguments.out, "antenna_strict.log")
    if not os.path.isfile(arguments.gds):
        sys.exit(f"FAIL antenna-strict no GDS at {arguments.gds}")
    make_deck(os.path.join(os.environ["PDK_ROOT"], DECK_DIR), deck)
    if os.path.exists(report):
        os.remove(report)

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={arguments.gds}", "-rd", f"topcell={arguments.top}",
               "-rd", f"report={report}", "-rd", f"threads={arguments.threads}", "-rd", f"log={log}"]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=arguments.timeout * 60)
    except subprocess.TimeoutExpired:
        sys.exit(f"FAIL antenna-strict the deck did not finish in {arguments.timeout} minutes")
    with open(os.path.join(arguments.out, "klayout.log"), "w") as stream:
        stream.write(result.stdout)
    if result.returncode != 0:
        sys.exit(f"FAIL antenna-strict klayout exited with {result.returncode} ({arguments.out}/klayout.log)")
    if "Executing rule Ant.i" not in result.stdout or not os.path.isfile(report):
        sys.exit(f"FAIL antenna-strict the deck did not reach the ratio rules ({arguments.out}/klayout.log)")
    try:
        categories, markers = read_markers(report)
    except (ElementTree.ParseError, ValueError) as error:
        sys.exit(f"FAIL antenna-strict {report} could not be read: {error}")
    for rule in ("Ant.a", "Ant.b_Metal2", "Ant.e_Metal2", "Ant.d_Via1"):
        if rule not in categories:
            sys.exit(f"FAIL antenna-strict the report has no category {rule}")

    antenna = [marker for marker in markers if marker[0].startswith("Ant.")]
    others = [marker for marker in markers if not marker[0].startswith("Ant.")]
    print(f"FIGURE antenna_markers {len(antenna)}")

    # One line a gate: the lowest layer flagged and its cumulative ratio
    gates = {}
    for category, text in antenna:
        shape = re.search(r"polygon: \(([^)]*)\)", text)
        key = shape.group(1) if shape else text
        rule = category.split("_", 1)
        name = RATIO_NAMES.get(rule[1]) if len(rule) == 2 else None
        value = re.search(r"\[#" + name + r"\] float: ([-0-9.e+]+)", text) if name else None
        if key not in gates:
            gates[key] = (category, float(value.group(1)) if value else None)
    worst = max((ratio for _, ratio in gates.values() if ratio is not None), default=0.0)
    print(f"FIGURE antenna_gates {len(gates)}")
    print(f"FIGURE antenna_worst_ratio {worst:.1f}")
    ordered = sorted(gates.items(), key=lambda entry: -(entry[1][1] or 0.0))
    for key, (category, ratio) in ordered[:50]:
        points = [tuple(float(number) for number in point.split(",")) for point in key.split(";") if "," in point]
        where = f"({min(x for x, _ in points):.2f}, {min(y for _, y in points):.2f})" if points else key
        shown = f"ratio {ratio:.1f}" if ratio is not None else "no ratio"
        print(f"  {category} gate at {where} um, {shown}")
    if others:
        print(f"FAIL antenna-strict {len(others)} markers outside the antenna rules, first {others[0][0]}")
        return 1
    if antenna:
        print(f"FAIL antenna-strict {len(antenna)} markers of the antenna rules in {arguments.gds}")
        return 1
    print(f"PASS antenna-strict no marker of the antenna rules in {arguments.gds}")
    return 0


# Property of the deck that holds the cumulative ratio of each rule's layer
RATIO_NAMES = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
               "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1",
               "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
               "TopVia2": "sum_v1_tv2"}


# Test layouts: one gate of 1 um2 under a Metal2 plate of 300 um2, a ratio
# of 300 against the limit of 200. The diode is a contacted n+ area of 1 um2,
# joined to the plate on Metal2, or only through Metal3.
LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Metal2": (10, 0),
          "Via1": (19, 0), "Via2": (29, 0), "Metal3": (30, 0)}
TEST_KINDS = ("no-diode", "diode-metal2", "diode-metal3")


def make_test_gds(path, kind):
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("lumihist")

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(*LAYERS[layer])).insert(db.DBox(x0, y0, x1, y1))

    box("Activ", 0, 0, 3, 1)
    box("GatPoly", 1, -0.5, 2, 3)
    box("Cont", 1.3, 2.3, 1.46, 2.46)
    box("Metal1", 1, 2, 2, 3)
    box("Via1", 1.3, 2.3, 1.49, 2.49)
    box("Metal2", 1, 2, 2, 302)
    if kind != "no-diode":
        box("Activ", 10, 0, 11, 1)
        box("Cont", 10.3, 0.3, 10.46, 0.46)
        box("Metal1", 10, 0, 11, 1)
        box("Via1", 10.3, 0.3, 10.49, 0.49)
        box("Metal2", 10, 0, 11, 1)
    if kind == "diode-metal2":
        box("Metal2", 1, 0, 11, 1)
        box("Metal2", 1, 0, 2, 2)
    if kind == "diode-metal3":
        box("Via2", 10.3, 0.3, 10.49, 0.49)
        box("Via2", 1.3, 200.3, 1.49, 200.49)
        box("Metal3", 1, 200, 11, 201)
        box("Metal3", 10, 0, 11, 201)
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds")
    parser.add_argument("--top", default="lumihist")
    parser.add_argument("--out")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=120, help="minutes")
    parser.add_argument("--make-test-gds", nargs=2, metavar=("GDS", "KIND"))
    arguments = parser.parse_args()
    if arguments.make_test_gds:
        path, kind = arguments.make_test_gds
        if kind not in TEST_KINDS:
            sys.exit(f"unknown test kind {kind}, one of {', '.join(TEST_KINDS)}")
        make_test_gds(path, kind)
        return 0
    if not arguments.gds or not arguments.out:
        parser.error("--gds and --out are needed")
    return run_check(arguments)


if __name__ == "__main__":
    sys.exit(main())
