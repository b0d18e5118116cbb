#!/usr/bin/env python3
"""Spacing of wide TopMetal2 lines (TM2.bR) in a GDS"""

import argparse
import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
PR_BOUNDARY = (189, 4)

# TM2.bR of the kit's DRC deck
SPACE = 5.0
WIDTH = 5.0
RUN = 50.0

REPORTED = 50


def top_cell(layout, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise ValueError(f"no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top cells, name one with --top")
    return tops[0]


def check(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = top_cell(layout, top_name)
    dbu = layout.dbu

    layer = layout.find_layer(*TOPMETAL2)
    metal = db.Region() if layer is None else db.Region(top.begin_shapes_rec(layer))
    shapes = metal.count()
    area = metal.merged().area() * dbu * dbu
    print(f"FIGURE tm2_shapes {shapes}")
    print(f"FIGURE tm2_area_um2 {area:.3f}")

    # Lines wider than WIDTH, outside inductors, as the deck selects them. A line of exactly
    # WIDTH vanishes when shrunk by half of it, so it stays out as the rule says.
    inductor = layout.find_layer(*INDUCTOR)
    outside = metal if inductor is None else metal - db.Region(top.begin_shapes_rec(inductor))
    half = round(WIDTH / 2 / dbu)
    wide = outside.sized(-half).sized(half)

    # Every line is measured against every wide one, so a narrow line beside a wide one counts too.
    # Shielding is turned off because each wide line is also in metal, and that copy hides it from
    # a wide neighbour. With shielding on, two wide lines pass, as they do under the deck's own sep
    # in KLayout 0.30. Two wide lines give the same pair twice, once from each side.
    pairs = metal.separation_check(wide, round(SPACE / dbu), metrics=db.Region.Projection,
                                   min_projection=round(RUN / dbu) + 1, shielded=False)
    places = {}
    for pair in pairs.each():
        places.setdefault(str(pair.bbox()), pair)
    print(f"FIGURE tm2_br_violations {len(places)}")

    for pair in list(places.values())[:REPORTED]:
        first = pair.first.transformed(db.CplxTrans(dbu))
        second = pair.second.transformed(db.CplxTrans(dbu))
        run = min(first.length(), second.length())
        print(f"  TM2.bR {pair.distance() * dbu:.3f} um apart over {run:.3f} um: {first} / {second}")
    if len(places) > REPORTED:
        print(f"  and {len(places) - REPORTED} more")

    name = os.path.basename(path)
    rule = f"TM2.bR ({SPACE} um beside lines wider than {WIDTH} um over runs of more than {RUN:.0f} um)"
    if places:
        count = f"{len(places)} violation" + ("" if len(places) == 1 else "s")
        print(f"FAIL tm2-spacing {count} of {rule} in {name}")
        return 1
    print(f"PASS tm2-spacing {shapes} TopMetal2 shapes in {name}, none breaks {rule}")
    return 0


def make_test_gds(path, kind, base, top_name):
    layout = db.Layout()
    if base:
        layout.read(base)
        top = top_cell(layout, top_name)
    else:
        layout.dbu = 0.001
        top = layout.create_cell(top_name or "lumihist")
        top.shapes(layout.layer(*PR_BOUNDARY)).insert(db.DBox(0, 0, 400, 300))

    # Lines at the lower-left quarter of the box, inside an L that lacks a corner at the top right
    box = top.dbbox()
    x = box.left + box.width() / 4
    y = box.bottom + box.height() / 4
    width, offset = {"wide-pair": (6, 0), "wide-narrow": (2, 0), "short-run": (6, 20)}[kind]
    lines = [db.DBox(x, y, x + 6, y + 60), db.DBox(x + 10, y + offset, x + 10 + width, y + offset + 60)]

    outline = layout.find_layer(*PR_BOUNDARY)
    if outline is not None:
        die = db.Region(top.begin_shapes_rec(outline)).merged()
        added = db.Region([line.to_itype(layout.dbu) for line in lines])
        if not (added - die).is_empty():
            raise ValueError(f"test lines at ({x:.2f}, {y:.2f}) fall outside the die")

    metal = layout.layer(*TOPMETAL2)
    for line in lines:
        top.shapes(metal).insert(line)
    layout.write(path)
    print(f"{kind}: two TopMetal2 lines at ({x:.2f}, {y:.2f}) in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--top")
    parser.add_argument("--make-test-gds", nargs=2, metavar=("PATH", "KIND"))
    parser.add_argument("--base", help="GDS to add the test lines to, else a bare cell")
    arguments = parser.parse_args()

    if arguments.make_test_gds:
        path, kind = arguments.make_test_gds
        if kind not in ("wide-pair", "wide-narrow", "short-run"):
            parser.error(f"unknown kind {kind}, use wide-pair, wide-narrow or short-run")
        make_test_gds(path, kind, arguments.base, arguments.top)
        return 0

    if not arguments.gds:
        print("FAIL tm2-spacing no GDS given")
        return 1
    try:
        return check(arguments.gds, arguments.top)
    except Exception as error:
        print(f"FAIL tm2-spacing could not check {arguments.gds}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
