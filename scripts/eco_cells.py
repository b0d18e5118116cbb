#!/usr/bin/env python3
"""Cells that the ECO added, resized and moved, against the specification's cap."""
import argparse
import re
import sys

COMPONENT = re.compile(
    r"-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\S+)?\s+\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"FAIL eco-cells cannot read {path}: {error}")
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"FAIL eco-cells {path} has no COMPONENTS section")
    expected = int(section.group(1))
    cells = {}
    for entry in section.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = COMPONENT.fullmatch(entry) or COMPONENT.match(entry)
        if not match:
            sys.exit(f"FAIL eco-cells unparsed component in {path}: {entry[:120]}")
        name, master, _status, x, y, orient = match.groups()
        cells[name] = (master, int(x), int(y), orient)
    if len(cells) != expected:
        sys.exit(f"FAIL eco-cells {path} declares {expected} components and lists {len(cells)}")
    return cells


# Fill cells come and go with every round, and macros may not change at all
def standard_cells(cells, macros):
    return {name: cell for name, cell in cells.items()
            if "_fill_" not in cell[0] and cell[0] not in macros}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--share", type=float, default=0.04)
    parser.add_argument("--macro", action="append", default=["RM_IHPSG13_1P_1024x64_c2_bm_bist"])
    parser.add_argument("--each", action="store_true", help="hold each count to the share, not their sum")
    parser.add_argument("--removable", help="a round's cells.txt, whose removed cells may go")
    arguments = parser.parse_args()

    base_all = components(arguments.base)
    eco_all = components(arguments.eco)
    failures = []
    for name, cell in base_all.items():
        if cell[0] in arguments.macro and eco_all.get(name) != cell:
            failures.append(f"macro {name} changed")
    base = standard_cells(base_all, arguments.macro)
    eco = standard_cells(eco_all, arguments.macro)

    added = [name for name in eco if name not in base]
    removed = [name for name in base if name not in eco]
    resized = [name for name in eco if name in base and eco[name][0] != base[name][0]]
    moved = [name for name in eco if name in base and eco[name][1:] != base[name][1:]]
    touched = len(added) + len(resized) + len(moved) + len(removed)
    cap = int(arguments.share * len(base))
    removable = set()
    if arguments.removable:
        try:
            with open(arguments.removable) as handle:
                for line in handle:
                    fields = line.split()
                    if len(fields) == 2 and fields[0] == "removed" and not fields[1].isdigit():
                        removable.add(fields[1])
        except OSError as error:
            sys.exit(f"FAIL eco-cells cannot read {arguments.removable}: {error}")

    print(f"FIGURE eco_base_cells {len(base)}")
    print(f"FIGURE eco_cells_added {len(added)}")
    print(f"FIGURE eco_cells_resized {len(resized)}")
    print(f"FIGURE eco_cells_moved {len(moved)}")
    print(f"FIGURE eco_cells_removed {len(removed)}")
    print(f"FIGURE eco_cells_touched {touched}")
    if arguments.each:
        for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
            if len(names) > cap:
                failures.append(f"{len(names)} cells {kind}, over {cap} ({100 * arguments.share:.0f}% of {len(base)})")
    elif touched > cap:
        failures.append(f"{touched} cells added, removed, resized or moved, over {cap} "
                        f"({100 * arguments.share:.0f}% of {len(base)})")
    unlisted = sorted(name for name in removed if name not in removable)
    if unlisted:
        failures.append(f"{len(unlisted)} base cells removed that no round lists as dead, such as {', '.join(unlisted[:5])}")
    for failure in failures:
        print(f"FAIL eco-cells {failure}")
    if failures:
        return 1
    if arguments.each:
        print(f"PASS eco-cells {len(added)} added, {len(removed)} removed, {len(resized)} resized and "
              f"{len(moved)} moved, each at most {cap} ({100 * arguments.share:.0f}% of {len(base)})")
    else:
        print(f"PASS eco-cells {touched} of at most {cap} cells added, removed, resized or moved "
              f"({100.0 * touched / len(base):.2f}% of {len(base)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
