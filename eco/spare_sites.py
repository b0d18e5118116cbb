#!/usr/bin/env python3
"""Sites of the spare clusters on a routed lumihist DEF, written as a Tcl list."""

import argparse
import re
import sys
from collections import Counter

import numpy as np

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)
PHYSICAL = re.compile(r"^(sg13g2_(fill|decap|antennanp|tie)|RM_)")
FLOP = re.compile(r"^sg13g2_(sdf|df|dll)")

# Region of a cluster from the units of the registers around it, following
# the data flow: hits enter at the input stage, counts are kept in the
# counter channel, results are written and read in the result channel and
# leave through the output stage
REGION_OF_UNIT = {
    "u_input_stage": "input",
    "u_fifo": "input",
    "u_bx_reset": "input",
    "u_bx_link_reset": "input",
    "u_update_00": "counter",
    "u_update_01": "counter",
    "u_update_10": "counter",
    "u_update_11": "counter",
    "u_writer_0": "result",
    "u_writer_1": "result",
    "u_stream": "result",
    "u_output": "output",
}
NEAREST_REGISTERS = 40


def read_components(path):
    text = path.read_text()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"FAIL spare-sites {path} has no COMPONENTS section")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cells = []
    for entry in text[start:end].split(";")[1:]:
        if not entry.strip():
            continue
        match = COMPONENT.match(entry)
        if not match:
            sys.exit(f"FAIL spare-sites unparsed component: {entry.strip()[:120]}")
        name, master, x, y = match.groups()
        cells.append((name, master, int(x) / units, int(y) / units))
    return cells


def greedy_cover(points, candidates, reach, bin_size=5.0):
    """Centres from the candidates until every point is within reach (Manhattan)."""
    # In u = x + y, v = x - y a Manhattan ball is a square, so counts come from prefix sums
    u = points[:, 0] + points[:, 1]
    v = points[:, 0] - points[:, 1]
    u0 = u.min() - reach
    v0 = v.min() - reach
    point_u = ((u - u0) / bin_size).astype(int)
    point_v = ((v - v0) / bin_size).astype(int)
    span = int(reach / bin_size)
    size_u = point_u.max() + span + 3
    size_v = point_v.max() + span + 3
    cand_u = (((candidates[:, 0] + candidates[:, 1]) - u0) / bin_size).astype(int)
    cand_v = (((candidates[:, 0] - candidates[:, 1]) - v0) / bin_size).astype(int)
    low_u = np.clip(cand_u - span + 1, 0, size_u)
    high_u = np.clip(cand_u + span, 0, size_u)
    low_v = np.clip(cand_v - span + 1, 0, size_v)
    high_v = np.clip(cand_v + span, 0, size_v)

    open_points = np.ones(len(points), bool)
    centres = []
    while open_points.any():
        grid = np.zeros((size_u + 1, size_v + 1))
        np.add.at(grid, (point_u[open_points] + 1, point_v[open_points] + 1), 1)
        sums = grid.cumsum(0).cumsum(1)
        counts = sums[high_u, high_v] - sums[low_u, high_v] - sums[high_u, low_v] + sums[low_u, low_v]
        best = int(counts.argmax())
        if counts[best] <= 0:
            best = int(np.flatnonzero(open_points)[0])
            centre = points[best]
        else:
            centre = candidates[best]
        centres.append(centre)
        open_points &= np.abs(points[:, 0] - centre[0]) + np.abs(points[:, 1] - centre[1]) > reach
    return np.array(centres)


def covered_by(points, centres, reach):
    return (np.abs(points[:, None, 0] - centres[None, :, 0]) +
            np.abs(points[:, None, 1] - centres[None, :, 1])) <= reach


def prune(points, centres, reach):
    """Drop clusters whose cells all lie within reach of another cluster."""
    cover = covered_by(points, centres, reach)
    keep = np.ones(len(centres), bool)
    for index in np.argsort(cover.sum(0)):
        keep[index] = False
        counts = cover[:, keep].sum(1)
        if (counts == 0).any():
            keep[index] = True
    return centres[keep]


def improve(points, centres, reach, candidates):
    """Move each cluster to the candidate that keeps its sole cells covered and covers
    the most cells already covered by others, then prune again."""
    for _ in range(3):
        for index in range(len(centres)):
            others = np.delete(centres, index, axis=0)
            sole = ~covered_by(points, others, reach).any(1)
            if not sole.any():
                continue
            sole_points = points[sole]
            fits = np.ones(len(candidates), bool)
            for chunk in range(0, len(sole_points), 2000):
                part = sole_points[chunk:chunk + 2000]
                fits &= ((np.abs(candidates[:, None, 0] - part[None, :, 0]) +
                          np.abs(candidates[:, None, 1] - part[None, :, 1])) <= reach).all(1)
            if not fits.any():
                continue
            # Of the positions that still cover the sole cells, the one nearest the
            # centre of gravity of what the others cover least
            weakly = covered_by(points, others, reach).sum(1) == 1
            target = points[weakly].mean(0) if weakly.any() else sole_points.mean(0)
            choice = candidates[fits]
            centres[index] = choice[np.argmin(np.abs(choice[:, 0] - target[0]) + np.abs(choice[:, 1] - target[1]))]
        centres = prune(points, centres, reach)
    return centres


def add_farthest(points, centres, count):
    """Further clusters, each at the logic cell farthest from every cluster so far."""
    while len(centres) < count:
        distance = (np.abs(points[:, None, 0] - centres[None, :, 0]) +
                    np.abs(points[:, None, 1] - centres[None, :, 1])).min(1)
        centres = np.vstack([centres, np.round(points[int(distance.argmax())] / 10.0) * 10.0])
    return centres


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, type=__import__("pathlib").Path)
    parser.add_argument("--reach", type=float, default=235.0)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--count", type=int, help="clusters planned; the cover is topped up to it")
    parser.add_argument("--default-region", default="southwest",
                        help="region of a cluster among none of the listed units")
    arguments = parser.parse_args()

    cells = read_components(arguments.def_file)
    logic = [(name, master, x, y) for name, master, x, y in cells
             if not PHYSICAL.match(master) and not name.startswith("spare_")]
    points = np.array([(x, y) for _, _, x, y in logic])
    candidates = np.unique(np.round(points / 10.0) * 10.0, axis=0)
    registers = [(name, x, y) for name, master, x, y in logic if FLOP.match(master)]
    register_points = np.array([(x, y) for _, x, y in registers])

    centres = greedy_cover(points, candidates, arguments.reach)
    greedy_count = len(centres)
    centres = prune(points, centres, arguments.reach)
    centres = improve(points, centres, arguments.reach, candidates)
    if not covered_by(points, centres, arguments.reach).any(1).all():
        sys.exit("FAIL spare-sites the sites leave logic cells uncovered")
    pruned_count = len(centres)
    if arguments.count is not None:
        if len(centres) > arguments.count:
            sys.exit(f"FAIL spare-sites the cover needs {len(centres)} clusters, {arguments.count} planned")
        centres = add_farthest(points, centres, arguments.count)

    # Regions and names, west to east within each region
    sites = []
    for x, y in centres:
        distance = np.abs(register_points[:, 0] - x) + np.abs(register_points[:, 1] - y)
        units = Counter(registers[i][0].split(".")[0] for i in np.argsort(distance)[:NEAREST_REGISTERS])
        votes = Counter()
        for unit, count in units.items():
            votes[REGION_OF_UNIT.get(unit, arguments.default_region)] += count
        sites.append((votes.most_common(1)[0][0], x, y))
    sites.sort(key=lambda site: (site[0], site[2] // 200, site[1]))

    numbers = Counter()
    with open(arguments.tcl, "w") as out:
        out.write(f"# Generated by eco/spare_sites.py from {arguments.def_file}, reach {arguments.reach:g} um\n")
        out.write("set spare_sites {\n")
        for region, x, y in sites:
            out.write(f"    {{{region}{numbers[region]:02d} {x:.2f} {y:.2f}}}\n")
            numbers[region] += 1
        out.write("}\n")
    print(f"spare-sites {len(logic)} logic cells, {greedy_count} sites by greedy cover, {pruned_count} after pruning"
          + (f", {len(sites)} as planned" if arguments.count is not None else ""))
    for region, count in sorted(numbers.items()):
        print(f"  {region} {count}")


if __name__ == "__main__":
    main()
