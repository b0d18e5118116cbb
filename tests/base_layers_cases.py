#!/usr/bin/env python3
"""GDS files for the base-layer digest, beside a generated GDS: the same geometry flattened and cut,
a copy with one text more, an empty top cell, a top with Metal2 alone, the first half of the GDS and a file
that is no GDS"""

import argparse
from pathlib import Path

import klayout.db as db

METAL2, TEXT = (10, 0), (63, 0)


def flattened_and_cut(source, copy):
    """The top flattened and every box cut into two overlapping halves: the same area per layer"""
    layout = db.Layout()
    layout.read(str(source))
    top = layout.top_cells()[0]
    top.flatten(-1, True)
    for index in layout.layer_indexes():
        shapes = top.shapes(index)
        for shape in list(shapes.each()):
            if shape.is_box():
                box = shape.box
                middle = (box.left + box.right) // 2
                shapes.insert(db.Box(box.left, box.bottom, middle + 10, box.top))
                shapes.insert(db.Box(middle - 10, box.bottom, box.right, box.top))
                shapes.erase(shape)
    layout.write(str(copy))


def labelled(source, copy):
    """One text on TEXT.drawing in the top"""
    layout = db.Layout()
    layout.read(str(source))
    top = layout.top_cells()[0]
    top.shapes(layout.layer(*TEXT)).insert(db.DText("lumihist", db.DTrans(12.0, 12.0)))
    layout.write(str(copy))


def small(path, metal2):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("lumihist")
    if metal2:
        top.shapes(layout.layer(*METAL2)).insert(db.DBox(10.0, 10.0, 20.0, 10.4))
    layout.write(str(path))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", type=Path, help="GDS to flatten and cut")
    parser.add_argument("folder", type=Path)
    arguments = parser.parse_args()
    folder = arguments.folder
    folder.mkdir(parents=True, exist_ok=True)
    flattened_and_cut(arguments.gds, folder / "flat.gds")
    labelled(arguments.gds, folder / "labelled.gds")
    small(folder / "empty.gds", False)
    small(folder / "metal_only.gds", True)
    (folder / "not_gds.gds").write_text("no GDS\n")
    data = arguments.gds.read_bytes()
    (folder / "truncated.gds").write_bytes(data[:len(data) // 2])


if __name__ == "__main__":
    main()
