#!/usr/bin/env python3
"""Checks the hand-off views of lumihist: two abstracts against each other, and Liberty models against static timing."""

import argparse
import os
import re
import subprocess
import sys
from decimal import Decimal

CORNERS = ("slow", "typ", "fast")

# Liberty and static timing come from the same engine, parasitics and
# constraints, so their checks agree to the Liberty's five decimals. The
# model's clock-to-output tables take the port load as the whole load of
# the output driver, which leaves out the block's own wire to the port.
CHECK_TOLERANCE_NS = 0.001
OUTPUT_TOLERANCE_NS = 0.010

CHECK_TYPES = ("setup_rising", "setup_falling", "hold_rising", "hold_falling")
OUTPUT_TYPES = ("rising_edge", "falling_edge")


class CheckError(Exception):
    pass


# LEF

def lef_tokens(path):
    with open(path) as source:
        for line in source:
            line = line.split("#", 1)[0]
            for token in line.replace(";", " ; ").split():
                yield token


def statement(tokens):
    words = []
    for token in tokens:
        if token == ";":
            return words
        words.append(token)
    raise CheckError("LEF ends inside a statement")


def read_shapes(tokens, closing):
    """Shapes up to the END of a PORT or OBS, as (layer, kind, points)."""
    shapes = []
    layer = None
    for token in tokens:
        if token == "END":
            return shapes
        words = [token] + statement(tokens)
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            numbers = [Decimal(word) for word in words[1:] if word != "MASK"]
            if words[0] == "RECT":
                x0, y0, x1, y1 = numbers[-4:]
                numbers = [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
            shapes.append((layer, words[0], tuple(numbers)))
        elif words[0] == "VIA":
            shapes.append((layer, "VIA", tuple(words[1:])))
    raise CheckError(f"LEF ends inside {closing}")


def read_lef(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    tokens = lef_tokens(path)
    macro = None
    for token in tokens:
        if token == "MACRO":
            macro = {"name": next(tokens), "pins": {}, "obstructions": [], "size": None, "class": None}
            break
    if macro is None:
        raise CheckError(f"{path} holds no MACRO")
    for token in tokens:
        if token == "END":
            if next(tokens) == macro["name"]:
                return macro
            continue
        if token == "PIN":
            name = next(tokens)
            pin = {"direction": None, "use": None, "shapes": []}
            for word in tokens:
                if word == "END":
                    if next(tokens) != name:
                        raise CheckError(f"{path}: pin {name} does not end where expected")
                    break
                if word == "PORT":
                    pin["shapes"].extend(read_shapes(tokens, f"a port of {name}"))
                    continue
                words = [word] + statement(tokens)
                if words[0] in ("DIRECTION", "USE"):
                    pin[words[0].lower()] = words[1]
            pin["shapes"].sort()
            macro["pins"][name] = pin
        elif token == "OBS":
            macro["obstructions"] = read_shapes(tokens, "OBS")
        else:
            words = [token] + statement(tokens)
            if words[0] == "SIZE":
                macro["size"] = (Decimal(words[1]), Decimal(words[3]))
            elif words[0] == "CLASS":
                macro["class"] = " ".join(words[1:])
    raise CheckError(f"{path}: MACRO {macro['name']} has no END")


def normal_polygon(points):
    """Vertices from the lowest, leftmost one, counter-clockwise, without repeated closing points."""
    vertices = list(zip(points[0::2], points[1::2]))
    if vertices[0] == vertices[-1]:
        vertices.pop()
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(vertices, vertices[1:] + vertices[:1]))
    if area < 0:
        vertices.reverse()
    start = vertices.index(min(vertices, key=lambda vertex: (vertex[1], vertex[0])))
    return tuple(vertices[start:] + vertices[:start])


def outline(macro, path):
    polygons = []
    for layer, kind, points in macro["obstructions"]:
        if layer != "OVERLAP":
            continue
        if kind == "RECT":
            x0, y0, x1, y1 = points
            points = (x0, y0, x1, y0, x1, y1, x0, y1)
        polygons.append(normal_polygon(points))
    if not polygons:
        raise CheckError(f"{path}: no OVERLAP shape, so the outline is only the box")
    return sorted(polygons)


def show(value):
    if isinstance(value, tuple):
        return " ".join(show(item) for item in value)
    return str(value.normalize()) if isinstance(value, Decimal) else str(value)


def compare_lef(first_path, second_path):
    first, second = read_lef(first_path), read_lef(second_path)
    differences = []
    for key in ("name", "class", "size"):
        if first[key] != second[key]:
            differences.append(f"macro {key}: {show(first[key])} against {show(second[key])}")

    outlines = (outline(first, first_path), outline(second, second_path))
    for polygons, macro, path in zip(outlines, (first, second), (first_path, second_path)):
        width, height = macro["size"]
        for polygon in polygons:
            xs = [x for x, _ in polygon]
            ys = [y for _, y in polygon]
            if (min(xs), min(ys), max(xs), max(ys)) != (0, 0, width, height):
                differences.append(f"{path}: OVERLAP polygon does not span the SIZE box {show(macro['size'])}")
    if outlines[0] != outlines[1]:
        differences.append(f"OVERLAP outline: {outlines[0]} against {outlines[1]}")

    names = set(first["pins"]) | set(second["pins"])
    for name in sorted(names):
        if name not in second["pins"]:
            differences.append(f"pin {name} only in {first_path}")
            continue
        if name not in first["pins"]:
            differences.append(f"pin {name} only in {second_path}")
            continue
        a, b = first["pins"][name], second["pins"][name]
        for key in ("direction", "use"):
            if a[key] != b[key]:
                differences.append(f"pin {name} {key}: {a[key]} against {b[key]}")
        if a["shapes"] != b["shapes"]:
            only_a = [shape for shape in a["shapes"] if shape not in b["shapes"]]
            only_b = [shape for shape in b["shapes"] if shape not in a["shapes"]]
            differences.append(f"pin {name} shapes: {'; '.join(show(s) for s in only_a)} against "
                               f"{'; '.join(show(s) for s in only_b)}")

    vertices = len(outlines[0][0])
    print(f"compare_views lef: {first_path} against {second_path}")
    print(f"  macro {first['name']}, SIZE {show(first['size'])}, OVERLAP polygon of {vertices} vertices: "
          f"{show(tuple(v for vertex in outlines[0][0] for v in vertex))}")
    print(f"  {len(first['pins'])} and {len(second['pins'])} pins, "
          f"{sum(len(p['shapes']) for p in first['pins'].values())} and "
          f"{sum(len(p['shapes']) for p in second['pins'].values())} pin shapes; "
          f"obstructions not compared ({len(first['obstructions'])} and {len(second['obstructions'])} shapes)")
    for difference in differences:
        print(f"FAIL {difference}")
    if not differences:
        print("PASS lef: identical pins (names, directions, uses, layers, shapes), SIZE and OVERLAP outline")
    return not differences


def move_pin(source_path, target_path, pin, dx):
    """Copy of an abstract with every shape of one pin moved by dx microns."""
    inside = False
    moved = 0
    with open(source_path) as source, open(target_path, "w") as target:
        for line in source:
            words = line.split()
            if words[:2] == ["PIN", pin]:
                inside = True
            elif inside and words[:2] == ["END", pin]:
                inside = False
            elif inside and words and words[0] == "RECT":
                x0, y0, x1, y1 = (Decimal(word) for word in words[1:5])
                line = f"        RECT  {x0 + dx} {y0} {x1 + dx} {y1} ;\n"
                moved += 1
            target.write(line)
    if not moved:
        raise CheckError(f"{source_path} has no shape of pin {pin}")
    print(f"compare_views: {target_path} has pin {pin} moved by {dx} um ({moved} shapes)")


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!]+|[(){}:;,]')


def liberty_tokens(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return LIBERTY_TOKEN.findall(text)


def read_group(tokens, position):
    """A group's statements from just after its '{', as (attributes, groups, next position)."""
    attributes, groups = {}, []
    while position < len(tokens):
        name = tokens[position]
        if name == "}":
            return attributes, groups, position + 1
        if tokens[position + 1] == ":":
            end = tokens.index(";", position)
            attributes[name] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
            continue
        if tokens[position + 1] != "(":
            raise CheckError(f"Liberty: unexpected {name} {tokens[position + 1]}")
        close = tokens.index(")", position)
        arguments = [token.strip('"') for token in tokens[position + 2:close] if token != ","]
        position = close + 1
        if position < len(tokens) and tokens[position] == "{":
            inner_attributes, inner_groups, position = read_group(tokens, position + 1)
            groups.append((name, arguments, inner_attributes, inner_groups))
        else:
            attributes.setdefault(name, arguments)
            if position < len(tokens) and tokens[position] == ";":
                position += 1
    raise CheckError("Liberty ends inside a group")


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", " ".join(text).strip()) if value]


def table_value(group, load):
    _, _, attributes, _ = group
    values = numbers(attributes["values"])
    if "index_1" not in attributes:
        return values[0]
    loads = numbers(attributes["index_1"])
    if len(loads) != len(values):
        raise CheckError("Liberty: a two-dimensional table where a load table was expected")
    for index in range(len(loads) - 1):
        if load <= loads[index + 1] or index == len(loads) - 2:
            share = (load - loads[index]) / (loads[index + 1] - loads[index])
            return values[index] + share * (values[index + 1] - values[index])
    return values[0]


def liberty_arcs(path, loads):
    """{(pin, timing type, related pin, transition): ns}, and the counts of types left out."""
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    tokens = liberty_tokens(path)
    if tokens[:2] != ["library", "("]:
        raise CheckError(f"{path} is no Liberty library")
    close = tokens.index("{")
    _, groups, _ = read_group(tokens, close + 1)
    cells = [group for group in groups if group[0] == "cell"]
    if len(cells) != 1:
        raise CheckError(f"{path} holds {len(cells)} cells, not one")

    pins = []
    def collect(groups):
        for group in groups:
            if group[0] == "pin":
                pins.append(group)
            elif group[0] == "bus":
                collect(group[3])
    collect(cells[0][3])

    arcs, left_out = {}, {}
    for _, (pin,), _, pin_groups in pins:
        for timing in (group for group in pin_groups if group[0] == "timing"):
            _, _, attributes, tables = timing
            kind = attributes.get("timing_type", "combinational")
            related = attributes.get("related_pin", "")
            if kind in CHECK_TYPES:
                wanted = {"rise_constraint": "rise", "fall_constraint": "fall"}
            elif kind in OUTPUT_TYPES:
                wanted = {"cell_rise": "rise", "cell_fall": "fall"}
                if pin not in loads:
                    raise CheckError(f"no set_load for output {pin} in the model SDC")
            else:
                left_out[kind] = left_out.get(kind, 0) + 1
                continue
            for table in tables:
                if table[0] in wanted:
                    arcs[(pin, kind, related, wanted[table[0]])] = table_value(table, loads.get(pin, 0.0))
    return arcs, left_out


def sdc_loads(path):
    loads = {}
    with open(path) as source:
        for line in source:
            found = re.match(r"set_load -pin_load (\S+) \[get_ports \{(.+)\}\]$", line.strip())
            if found:
                loads[found.group(2)] = float(found.group(1))
    return loads


def sta_table(path):
    arcs = {}
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            pin, kind, clock, transition, value = line.rstrip("\n").split("\t")
            arcs[(pin, kind, clock, transition)] = float(value)
    if not arcs:
        raise CheckError(f"{path} holds no paths")
    return arcs


def run_sta(database, views, corner, table):
    environment = dict(os.environ, VIEW_DB=database, VIEW_DIR=views, CORNER=corner, TABLE=table)
    log = table.replace(".tsv", ".log")
    with open(log, "w") as output:
        status = subprocess.run(["openroad", "-no_init", "-exit", "scripts/compare_views.tcl"],
                                env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
    if status or not os.path.isfile(table):
        raise CheckError(f"static timing at {corner} did not finish (see {log})")


def compare_timing(database, views, corners, tables, liberties, reuse):
    os.makedirs(tables, exist_ok=True)
    loads = sdc_loads(os.path.join(views, "lumihist_func_model.sdc"))
    passed = True
    print(f"compare_views timing: Liberty of {views} against static timing of {database}/final.odb")
    print(f"  both without derates, from ideal input edges with no driving cell, the view's own SPEF, "
          f"outputs at their SDC load; tolerance {CHECK_TOLERANCE_NS * 1000:g} ps on checks, "
          f"{OUTPUT_TOLERANCE_NS * 1000:g} ps on clock-to-output")
    for corner in corners:
        table = os.path.join(tables, f"sta_{corner}.tsv")
        if not (reuse and os.path.isfile(table)):
            run_sta(database, views, corner, table)
        liberty = liberties.get(corner, os.path.join(views, f"lumihist_{corner}.lib"))
        model, left_out = liberty_arcs(liberty, loads)
        timing = sta_table(table)

        failures = []
        worst = {"check": (0.0, None), "output": (0.0, None)}
        counts = {"check": 0, "output": 0}
        for key in sorted(set(model) | set(timing)):
            if key not in timing:
                failures.append(f"{' '.join(key)} in the Liberty only")
                continue
            if key not in model:
                failures.append(f"{' '.join(key)} in static timing only")
                continue
            group = "output" if key[1] in OUTPUT_TYPES else "check"
            counts[group] += 1
            difference = model[key] - timing[key]
            if abs(difference) > abs(worst[group][0]) or worst[group][1] is None:
                worst[group] = (difference, key)
            tolerance = OUTPUT_TOLERANCE_NS if group == "output" else CHECK_TOLERANCE_NS
            if abs(difference) > tolerance:
                failures.append(f"{' '.join(key)}: Liberty {model[key]:.5f} ns, static timing {timing[key]:.5f} ns, "
                                f"{difference * 1000:+.2f} ps")

        print(f"  {corner}: {os.path.basename(liberty)}, {counts['check']} setup and hold arcs, "
              f"{counts['output']} clock-to-output arcs")
        for group, label in (("check", "setup and hold"), ("output", "clock-to-output")):
            difference, key = worst[group]
            if key is not None:
                model_value, timing_value = model[key], timing[key]
                print(f"    {label}: largest difference {difference * 1000:+.2f} ps at {' '.join(key)} "
                      f"(Liberty {model_value:.5f}, static timing {timing_value:.5f} ns)")
        for prefix, group in (("hit_", "check"), ("res_", "output")):
            named = [key for key in model if key in timing and key[0].startswith(prefix)
                     and (key[1] in OUTPUT_TYPES) == (group == "output")]
            if named:
                key = max(named, key=lambda key: abs(model[key] - timing[key]))
                print(f"    {prefix}* ports: {len(named)} arcs, largest difference "
                      f"{(model[key] - timing[key]) * 1000:+.2f} ps at {' '.join(key)}")
        if left_out:
            print("    not compared: " + ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())))
        for failure in failures[:20]:
            print(f"FAIL {corner} {failure}")
        if len(failures) > 20:
            print(f"FAIL {corner} and {len(failures) - 20} more")
        if not counts["check"] or not counts["output"]:
            print(f"FAIL {corner}: nothing compared")
            failures.append("empty")
        passed = passed and not failures
    if passed:
        print(f"PASS timing: every arc within tolerance at {', '.join(corners)}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef", help="two abstracts: pins and outline")
    lef.add_argument("first")
    lef.add_argument("second")
    timing = commands.add_parser("timing", help="Liberty models against static timing at each corner")
    timing.add_argument("--db", required=True, help="database folder with final.odb")
    timing.add_argument("--views", required=True, help="views folder with the SPEF, model SDC and Liberty")
    timing.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    timing.add_argument("--tables", help="folder of the static timing tables (default VIEWS/compare)")
    timing.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE",
                        help="Liberty to judge at a corner in place of the view's own")
    timing.add_argument("--reuse", action="store_true", help="read existing static timing tables")
    move = commands.add_parser("move-pin", help="copy of an abstract with one pin moved")
    move.add_argument("source")
    move.add_argument("target")
    move.add_argument("--pin", required=True)
    move.add_argument("--dx", type=Decimal, default=Decimal("0.48"))
    arguments = parser.parse_args()

    try:
        if arguments.command == "lef":
            return 0 if compare_lef(arguments.first, arguments.second) else 1
        if arguments.command == "move-pin":
            move_pin(arguments.source, arguments.target, arguments.pin, arguments.dx)
            return 0
        liberties = dict(item.split("=", 1) for item in arguments.liberty)
        tables = arguments.tables or os.path.join(arguments.views, "compare")
        passed = compare_timing(arguments.db, arguments.views, arguments.corners, tables, liberties, arguments.reuse)
        return 0 if passed else 1
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL compare_views could not run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
