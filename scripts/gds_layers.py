#!/usr/bin/env python3
"""Layers that differ between two GDS files, and digests of the base layers of one"""

import argparse
import hashlib
import os
import re
import shlex
import sys
import time
from collections import Counter
from pathlib import Path

import klayout.db as db

LAYER_PROPERTIES = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
ALLOWED = [f"Metal{index}" for index in range(1, 6)] + [f"Via{index}" for index in range(1, 5)]
EXAMPLES = 5
DIGEST_FORMAT = "lumihist-base-layers 1"
GDS_HEADER = b"\x00\x06\x00\x02"  # first record of a GDSII stream


class CheckError(Exception):
    pass


def layer_names(path):
    names = {}
    for block in re.findall(r"<properties>(.*?)</properties>", path.read_text(), re.S):
        name = re.search(r"<name>\s*([^<]*?)\s*</name>", block)
        source = re.search(r"<source>\s*(\d+)/(\d+)", block)
        if name and source:
            names[int(source.group(1)), int(source.group(2))] = name.group(1)
    allowed = {layer for (layer, _), name in names.items() if name.split(".")[0] in ALLOWED}
    if len(allowed) != len(ALLOWED):
        raise CheckError(f"{path}: {len(allowed)} layer numbers for {', '.join(ALLOWED)}")
    return names, allowed


def load(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def without_properties(text):
    return text.split(" props=", 1)[0]


def shapes_of(layout, cell):
    """Own shapes of a cell by layer, as text"""
    found = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.size():
            info = layout.get_info(index)
            found[info.layer, info.datatype] = Counter(without_properties(str(shape)) for shape in shapes.each())
    return found


def instances_of(layout, cell):
    """Child instances of a cell, named by their cell, with placement and array"""
    found = Counter()
    for instance in cell.each_inst():
        placement = without_properties(instance.to_s()).split(" ", 1)[1]
        found[layout.cell_name(instance.cell_index), placement, instance.cell_inst.size()] += 1
    return found


def drawn(layout, name, memo):
    """Shapes that one instance of a cell draws on each layer, its children included"""
    if name not in memo:
        cell = layout.cell(name)
        total = Counter({layer: sum(shapes.values()) for layer, shapes in shapes_of(layout, cell).items()})
        for (child, _, size), count in instances_of(layout, cell).items():
            for layer, shapes in drawn(layout, child, memo).items():
                total[layer] += shapes * size * count
        memo[name] = total
    return memo[name]


def compare(first_path, second_path):
    """Differing shapes per layer, the cells compared and the differing instances"""
    first, first_top = load(first_path)
    second, second_top = load(second_path)
    if abs(first.dbu - second.dbu) > 1e-9:
        raise CheckError(f"database units differ: {first.dbu} and {second.dbu} um")

    # Pairs of cells: the two tops, then every cell below both with the same name
    below_first = {first.cell(index).name for index in first_top.called_cells()}
    below_second = {second.cell(index).name for index in second_top.called_cells()}
    pairs = [(first_top, second_top)] + [(first.cell(name), second.cell(name))
                                        for name in sorted(below_first & below_second)]

    differing = Counter()
    instances = []
    memo = ({}, {})
    for first_cell, second_cell in pairs:
        first_shapes, second_shapes = shapes_of(first, first_cell), shapes_of(second, second_cell)
        for layer in set(first_shapes) | set(second_shapes):
            one, other = first_shapes.get(layer, Counter()), second_shapes.get(layer, Counter())
            differing[layer] += sum((one - other).values()) + sum((other - one).values())

        # An instance moved, added or removed changes every layer its cell draws
        one, other = instances_of(first, first_cell), instances_of(second, second_cell)
        for side, layout, extra in ((0, first, one - other), (1, second, other - one)):
            for (child, placement, size), count in extra.items():
                instances.append(f"{child} {placement} in {first_cell.name if side == 0 else second_cell.name} "
                                 f"of {'the first' if side == 0 else 'the second'} only")
                for layer, shapes in drawn(layout, child, memo[side]).items():
                    differing[layer] += shapes * size * count
    return {layer: count for layer, count in differing.items() if count}, len(pairs), instances


# Digest of the base layers: per layer/datatype a shape count and a sha256, no geometry

def load_gds(path):
    """A GDSII file with one top cell that draws something"""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    with path.open("rb") as stream:
        if stream.read(4) != GDS_HEADER:
            raise CheckError(f"{path} is not a GDSII stream")
    layout, top = load(path)
    if top.bbox().empty():
        raise CheckError(f"{path}: the top cell {top.name} is empty")
    return layout, top


def printed(collection, path, layer):
    """The shapes of a flat Region or Texts as klayout prints them, one string each"""
    count = collection.count()
    text = collection.to_s(count) if count else ""
    if isinstance(collection, db.Region):
        # Polygons print as (x,y;x,y;...) with their holes after "/" inside the brackets
        items = text[1:-1].split(");(") if count else []
    else:
        # Texts print as ('string',trans) s=.. f=..; a quote inside the string is escaped
        items = text[2:].split(";('") if count else []
    if len(items) != count or "{" in text:
        raise CheckError(f"{path}: {count} shapes on {layer[0]}/{layer[1]} printed as {len(items)}")
    return items


def layer_digest(top, index, path, layer):
    """Polygons, texts and sha256 of one layer/datatype, the top flattened and its polygons merged"""
    def flat(kinds):
        iterator = top.begin_shapes_rec(index)
        iterator.shape_flags = kinds  # the polygons skip the texts, the texts the rest
        return iterator

    region = db.Region(flat(db.Shapes.SAll & ~db.Shapes.STexts))
    region.remove_properties()
    region.merge()
    texts = db.Texts(flat(db.Shapes.STexts))
    texts.remove_properties()
    polygons, labels = sorted(printed(region, path, layer)), sorted(printed(texts, path, layer))
    digest = hashlib.sha256()
    for kind, items in (("polygons", polygons), ("texts", labels)):
        digest.update(f"{kind} {len(items)}\n".encode())
        digest.update("".join(f"{item}\n" for item in items).encode())
    return len(polygons), len(labels), digest.hexdigest()


def gds_digest(path, excluded):
    """Digest of every layer/datatype of a GDS whose layer number is not excluded"""
    layout, top = load_gds(path)
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer = (info.layer, info.datatype)
        if info.layer in excluded or top.begin_shapes_rec(index).at_end():
            continue
        if layer in layers:
            raise CheckError(f"{path}: layer {layer[0]}/{layer[1]} twice in the layout")
        polygons, texts, digest = layer_digest(top, index, path, layer)
        if polygons + texts:
            layers[layer] = (polygons, texts, digest)
    if not layers:
        raise CheckError(f"{path}: no shapes under {top.name} beyond Metal1-Metal5 and Via1-Via4")
    return {"dbu": f"{layout.dbu:.6g}", "top": top.name, "layers": layers}


def write_digest(path, gds, found, names, excluded, note):
    command = shlex.join([sys.executable, os.path.relpath(sys.argv[0])] + sys.argv[1:])
    source = hashlib.sha256(gds.read_bytes()).hexdigest()
    lines = [f"# Base-layer digest written by scripts/gds_layers.py --write-digest, command: {command}"]
    if note:
        lines.append(f"# {note}")
    lines += [
        f"# GDS: {gds} ({gds.stat().st_size} bytes, sha256 {source}), top cell {found['top']}",
        f"# Every layer/datatype but layers {' '.join(map(str, sorted(excluded)))} (Metal1-Metal5 and Via1-Via4, "
        "all datatypes): the top cell flattened, polygons merged per layer/datatype, texts as they are, "
        "coordinates in database units;",
        "# per layer the merged polygons and the texts as klayout prints them, each kind sorted, hashed with sha256 "
        "(no geometry here). Compare with: scripts/gds_layers.py --digest THIS_FILE GDS",
        f"format {DIGEST_FORMAT}",
        f"dbu {found['dbu']}",
        f"excluded {' '.join(map(str, sorted(excluded)))}",
    ]
    for layer, (polygons, texts, digest) in sorted(found["layers"].items()):
        lines.append(f"layer {layer[0]}/{layer[1]} {names.get(layer, 'unnamed')} shapes {polygons + texts} "
                     f"polygons {polygons} texts {texts} sha256 {digest}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def read_digest(path):
    if not path.is_file():
        raise CheckError(f"digest {path} is missing")
    found = {"layers": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        if fields[0] == "format" and " ".join(fields[1:]) == DIGEST_FORMAT:
            found["format"] = True
        elif fields[0] == "dbu" and len(fields) == 2:
            found["dbu"] = fields[1]
        elif fields[0] == "excluded":
            found["excluded"] = {int(field) for field in fields[1:]}
        elif (fields[0] == "layer" and len(fields) == 11 and re.fullmatch(r"\d+/\d+", fields[1])
              and fields[3::2] == ["shapes", "polygons", "texts", "sha256"]):
            layer = tuple(int(field) for field in fields[1].split("/"))
            found["layers"][layer] = (int(fields[6]), int(fields[8]), fields[10])
        else:
            raise CheckError(f"{path}:{number}: not a line of a base-layer digest: {line}")
    missing = [key for key in ("format", "dbu", "excluded") if key not in found]
    if missing or not found["layers"]:
        raise CheckError(f"{path} is no base-layer digest of format {DIGEST_FORMAT} "
                         f"(no {', '.join(missing) or 'layer'} line)")
    return found


def compare_digest(digest_path, gds, found, names, excluded):
    """PASS or FAIL per layer of the digest and of the GDS; the verdict and 0 if all match"""
    reference = read_digest(digest_path)
    if reference["excluded"] != set(excluded):
        raise CheckError(f"{digest_path} leaves out layers {sorted(reference['excluded'])}, "
                         f"the kit's Metal1-Metal5 and Via1-Via4 are {sorted(excluded)}")
    if reference["dbu"] != found["dbu"]:
        raise CheckError(f"database units differ: {reference['dbu']} um in {digest_path}, {found['dbu']} in {gds}")

    def named(layer):
        return f"{names.get(layer, 'unnamed')} {layer[0]}/{layer[1]}"

    def shapes(entry):
        return f"{entry[0] + entry[1]} shapes ({entry[0]} polygons, {entry[1]} texts)"

    differing = []
    print(f"FIGURE base_layers {len(reference['layers'])} in {digest_path}, {len(found['layers'])} in {gds}")
    for layer in sorted(set(reference["layers"]) | set(found["layers"])):
        one, other = reference["layers"].get(layer), found["layers"].get(layer)
        if one == other:
            print(f"PASS base-layers {named(layer)} as in the digest, {shapes(other)}")
            continue
        differing.append(layer)
        if other is None:
            print(f"FAIL base-layers {named(layer)} missing from {gds}, {shapes(one)} in the digest")
        elif one is None:
            print(f"FAIL base-layers {named(layer)} not in the digest, {shapes(other)} in {gds}")
        else:
            print(f"FAIL base-layers {named(layer)} differs from the digest: {shapes(other)} and sha256 "
                  f"{other[2][:12]} in {gds}, {shapes(one)} and sha256 {one[2][:12]} in the digest")
    if differing:
        return 1, (f"FAIL base-layers {len(differing)} layers differ from {digest_path}: "
                   f"{', '.join(named(layer) for layer in differing)}")
    return 0, f"PASS base-layers all {len(reference['layers'])} base layers of {gds} as in {digest_path}"


def digest_main(arguments, start):
    """--write-digest and --digest: one GDS, its base layers written or compared"""
    gds = arguments.gds[0]
    try:
        names, excluded = layer_names(LAYER_PROPERTIES)
        found = gds_digest(gds, excluded)
        if arguments.write_digest:
            write_digest(arguments.write_digest, gds, found, names, excluded, arguments.note)
        if arguments.digest:
            status, verdict = compare_digest(arguments.digest, gds, found, names, excluded)
    except (CheckError, OSError, RuntimeError, UnicodeDecodeError) as error:
        print(f"FAIL base-layers {error}")
        return 1
    if arguments.write_digest and not arguments.digest:
        print(f"FIGURE base_layers {len(found['layers'])}")
        for layer, (polygons, texts, _) in sorted(found["layers"].items()):
            print(f"  {names.get(layer, 'unnamed') + f' {layer[0]}/{layer[1]}':24} {polygons + texts} shapes")
    print(f"FIGURE run_time {time.time() - start:.1f} s")
    if arguments.digest:
        print(verdict)
        return status
    print(f"PASS base-layers digest of {len(found['layers'])} layers of {gds} written to {arguments.write_digest}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds", type=Path, nargs="+",
                        help="reference and changed GDS; one GDS with --write-digest or --digest")
    parser.add_argument("--write-digest", type=Path, metavar="FILE", help="write the base-layer digest of the GDS")
    parser.add_argument("--digest", type=Path, metavar="FILE",
                        help="compare the base layers of the GDS with the digest in FILE")
    parser.add_argument("--note", help="a line for the header of the digest written")
    arguments = parser.parse_args()
    start = time.time()
    if arguments.write_digest or arguments.digest:
        if len(arguments.gds) != 1:
            parser.error("--write-digest and --digest take one GDS")
        return digest_main(arguments, start)
    if len(arguments.gds) != 2 or arguments.note:
        parser.error("a reference and a changed GDS are compared, without --note")
    arguments.reference, arguments.changed = arguments.gds
    try:
        names, allowed = layer_names(LAYER_PROPERTIES)
        for path in (arguments.reference, arguments.changed):
            if not path.is_file():
                raise CheckError(f"{path} is missing")
        differing, cells, instances = compare(arguments.reference, arguments.changed)
    except (CheckError, OSError, RuntimeError) as error:
        print(f"FAIL gds-layers {error}")
        return 1

    def named(layer):
        return f"{names.get(layer, 'unnamed')} {layer[0]}/{layer[1]}"

    print(f"FIGURE cells_compared {cells}")
    print(f"FIGURE instances_differing {len(instances)}")
    for instance in instances[:EXAMPLES]:
        print(f"  {instance}")
    print(f"FIGURE layers_differing {len(differing)}")
    for layer, count in sorted(differing.items()):
        print(f"  {named(layer):24} {count} shapes")
    print(f"FIGURE run_time {time.time() - start:.1f} s")

    forbidden = [named(layer) for layer in sorted(differing) if layer[0] not in allowed]
    if forbidden:
        print(f"FAIL gds-layers {len(forbidden)} layers beyond Metal1-Metal5 and Via1-Via4 differ: "
              f"{', '.join(forbidden)}")
        return 1
    if differing:
        listed = ", ".join(named(layer) for layer in sorted(differing))
        print(f"PASS gds-layers only metal and via layers differ: {listed}")
    else:
        print("PASS gds-layers no layer differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
