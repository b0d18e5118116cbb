#!/usr/bin/env python3
"""Slack of a routed database at one period, and its worst endpoints grouped by path"""
import argparse
import json
import re
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
SUMMARY = re.compile(r"^(worst slack|tns) (max|min) (-?[\d.]+(?:e-?\d+)?)$")

# First match wins; crossings go by their clocks
GROUPS = [
    ("res_ready", lambda start, end: start == "res_ready"),
    ("SRAM read", lambda start, end: re.search(r"u_[cr]mem_\d+\.u_macro/A_DOUT", start)),
    ("SRAM inputs", lambda start, end: re.search(r"u_[cr]mem_\d+\.u_macro/A_", end)),
    ("forward into wr_q", lambda start, end: ".wr_q" in end),
    ("scan", lambda start, end: start.startswith("scan_") or end.startswith("scan_") or end.endswith("/SCD")),
    ("afterglow", lambda start, end: "u_afterglow_" in end),
    ("res_* out", lambda start, end: end.startswith("res_") and "/" not in end),
]


class ReadError(Exception):
    pass


def group_of(check):
    if check["source_clock"] != check["target_clock"]:
        return "crossings"
    for name, test in GROUPS:
        if test(check["startpoint"], check["endpoint"]):
            return name
    return "other"


def split(check):
    """Data start, and the cell and wire delay after it: a step onto an
    input pin is wire, a step onto an output pin is cell"""
    cell = wire = 0.0
    points = check["source_path"]
    for previous, point in zip(points, points[1:]):
        step = point["arrival"] - previous["arrival"]
        if point.get("capacitance") is None:
            wire += step
        else:
            cell += step
    return points[0]["arrival"] * 1e9, cell * 1e9, wire * 1e9


def read_summary(path):
    figures = {}
    for line in path.read_text().splitlines():
        match = SUMMARY.match(line.strip())
        if not match:
            raise ReadError(f"{path}: unparsed line: {line}")
        figures[(match.group(1), match.group(2))] = float(match.group(3))
    if len(figures) != 4:
        raise ReadError(f"{path}: {len(figures)} of 4 figures")
    return figures


def read_checks(path):
    try:
        return json.loads(path.read_text())["checks"]
    except (ValueError, KeyError) as error:
        raise ReadError(f"{path}: {error}") from error


def report_set(label, folder, decides):
    short = []
    print(f"{label} Liberty ({'decides' if decides else 'record'})")
    print(f"  {'mode':6s} {'corner':6s} {'setup':>8s} {'TNS':>8s} {'hold':>8s} {'TNS':>8s}")
    for mode in MODES:
        for corner in CORNERS:
            figures = read_summary(folder / f"{mode}_{corner}_slack.txt")
            setup, hold = figures[("worst slack", "max")], figures[("worst slack", "min")]
            print(f"  {mode:6s} {corner:6s} {setup:+8.3f} {figures[('tns', 'max')]:+8.3f} "
                  f"{hold:+8.3f} {figures[('tns', 'min')]:+8.3f}")
            if setup < 0 or hold < 0:
                short.append(f"{mode} {corner} setup {setup:+.3f} hold {hold:+.3f}")
    for mode in MODES:
        for corner in CORNERS:
            for side in ("setup", "hold"):
                checks = read_checks(folder / f"{mode}_{corner}_{side}.json")
                groups = {}
                for check in checks:
                    groups.setdefault(group_of(check), []).append(check)
                print(f"  {mode} {corner} {side}: {len(checks)} endpoints under the bar")
                for name, members in sorted(groups.items(), key=lambda item: min(c["slack"] for c in item[1])):
                    worst = min(members, key=lambda check: check["slack"])
                    start, cell, wire = split(worst)
                    print(f"    {name:18s} {len(members):5d}  worst {worst['slack'] * 1e9:+.3f}  start {start:.3f}  "
                          f"cell {cell:.3f}  wire {wire:.3f}  {worst['startpoint']} -> {worst['endpoint']}")
    return short


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--decides", action="append", default=[], metavar="LABEL=FOLDER")
    parser.add_argument("--record", action="append", default=[], metavar="LABEL=FOLDER")
    arguments = parser.parse_args()
    if not arguments.decides:
        print("FAIL grade-check no Liberty set decides")
        return 1
    print(f"core_clk at {arguments.period} ns")
    failures = []
    try:
        for entries, decides in ((arguments.decides, True), (arguments.record, False)):
            for entry in entries:
                label, folder = entry.split("=", 1)
                short = report_set(label, Path(folder), decides)
                if decides:
                    failures += [f"{label}: {item}" for item in short]
    except (ReadError, OSError) as error:
        print(f"FAIL grade-check {error}")
        return 1
    for failure in failures:
        print(f"FAIL grade-check short of the bars: {failure}")
    if failures:
        print("FAIL grade-check the grade needs a round on spare cells and wires")
        return 1
    print(f"PASS grade-check nothing short at {arguments.period} ns by the deciding Liberty")
    return 0


if __name__ == "__main__":
    sys.exit(main())
