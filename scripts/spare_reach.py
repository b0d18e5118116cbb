#!/usr/bin/env python3
"""Reach of the spare clusters: every logic cell within a set distance of a complete cluster of free spares"""

import argparse
import os
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
LEF = "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
NOT_LOGIC = re.compile(r"sg13g2_(fill|decap)_|sg13g2_antennanp$|sg13g2_tie|RM_")
COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET = re.compile(r"\s*-\s+(\S+)((?:\s*\(\s*[^\s()]+\s+[^\s()]+\s*\))*)\s*(.*)", re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SPARE = re.compile(r"spare_([A-Za-z]+)(\d\d)_(\w+)$")
TIE = re.compile(r"tielo\d+$")
TIE_PINS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
CLOCK_AND_RESET = {"CLK", "RESET_B"}
EXAMPLES = 5


class CheckError(Exception):
    pass


def read_mix(path):
    mix = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) != 2:
            raise CheckError(f"{path}:{number}: not a member and a master: {line}")
        mix[fields[0]] = fields[1]
    if not mix:
        raise CheckError(f"{path}: no members")
    return mix


def read_lef(path):
    """Direction of every signal pin of every macro"""
    macros = {}
    macro = pin = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) == 2 and macro is None:
            macro = words[1]
            macros[macro] = {}
        elif words[0] == "PIN" and len(words) == 2 and macro and pin is None:
            pin, direction, use = words[1], None, "SIGNAL"
        elif words[0] == "DIRECTION" and pin:
            direction = words[1]
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "END" and len(words) == 2 and pin and words[1] == pin:
            if direction not in ("INPUT", "OUTPUT", "INOUT"):
                raise CheckError(f"{path}:{number}: pin {pin} of {macro} has no direction")
            if use not in ("POWER", "GROUND"):
                macros[macro][pin] = direction
            pin = None
        elif words[0] == "END" and len(words) == 2 and macro and pin is None and words[1] == macro:
            macro = None
    if macro or pin:
        raise CheckError(f"{path}: macro {macro} not ended")
    if not macros:
        raise CheckError(f"{path}: no MACRO")
    return macros


def lef_pins(lef, master):
    if master not in lef:
        raise CheckError(f"no macro {master} in the LEF")
    return lef[master]


def read_section(text, name, path):
    """Span of the count, span of the body and the statements of one DEF section"""
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path}: no {name} section")
    statements = match.group(2).split(";")
    if statements[-1].strip():
        raise CheckError(f"{path}: {name} statement not ended by a semicolon: {statements[-1].strip()[:80]}")
    statements.pop()
    if len(statements) != int(match.group(1)):
        raise CheckError(f"{path}: {name} {match.group(1)} announced, {len(statements)} found")
    return (match.span(1), match.span(2)), statements


class Layout:
    """Components and, unless left out, nets of a placed DEF"""

    def __init__(self, path, nets=True):
        self.path = path
        self.text = path.read_text()
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", self.text, re.M)
        if not units:
            raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
        self.units = int(units.group(1))
        self.spans, self.statements = {}, {}

        # Components
        self.spans["COMPONENTS"], self.statements["COMPONENTS"] = read_section(self.text, "COMPONENTS", path)
        self.components = {}
        for statement in self.statements["COMPONENTS"]:
            match = COMPONENT.match(statement)
            if not match:
                raise CheckError(f"{path}: unparsed component: {statement.strip()[:80]}")
            place = PLACEMENT.search(match.group(3))
            if not place and "UNPLACED" not in match.group(3):
                raise CheckError(f"{path}: no placement in: {statement.strip()[:80]}")
            if place and place.group(3) not in ORIENTATIONS:
                raise CheckError(f"{path}: no orientation in: {statement.strip()[:80]}")
            if match.group(1) in self.components:
                raise CheckError(f"{path}: component {match.group(1)} placed twice")
            origin = (int(place.group(1)), int(place.group(2))) if place else None
            self.components[match.group(1)] = (match.group(2), origin, place.group(3) if place else None)
        if not nets:
            return

        # Nets, with PIN for a port
        self.spans["NETS"], self.statements["NETS"] = read_section(self.text, "NETS", path)
        self.nets, self.net_of = [], {}
        self.spare_pins = defaultdict(list)
        for statement in self.statements["NETS"]:
            match = NET.match(statement)
            if not match or (match.group(3) and not match.group(3).startswith("+")):
                raise CheckError(f"{path}: unparsed net: {statement.strip()[:80]}")
            connections = CONNECTION.findall(match.group(2))
            for instance, pin in connections:
                if instance != "PIN" and instance not in self.components:
                    raise CheckError(f"{path}: net {match.group(1)} connects {instance}, which is no component")
                if (instance, pin) in self.net_of:
                    other = self.nets[self.net_of[instance, pin]][0]
                    raise CheckError(f"{path}: {instance} {pin} on two nets, {other} and {match.group(1)}")
                if instance.startswith("spare_"):
                    self.spare_pins[instance].append(pin)
                self.net_of[instance, pin] = len(self.nets)
            self.nets.append((match.group(1), connections))

    def rewrite(self, copy, **sections):
        """Writes a copy of the DEF with other statements in the named sections"""
        pieces, position = [], 0
        for name in sorted(sections, key=lambda name: self.spans[name][0]):
            (count_start, count_end), (body_start, body_end) = self.spans[name]
            statements = sections[name]
            pieces += [self.text[position:count_start], str(len(statements)), self.text[count_end:body_start],
                       ";".join(statements) + ";\n" if statements else "\n"]
            position = body_end
        pieces.append(self.text[position:])
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text("".join(pieces))


def tally(counts):
    return " ".join(f"{key}={count}" for key, count in sorted(counts.items())) or "none"


class Spares:
    """Whether each spare of a DEF is still free against the spare database"""

    def __init__(self, layout, reference, lef, flops):
        self.layout, self.reference, self.lef, self.flops = layout, reference, lef, flops
        self.tied = {}
        for master, pin in TIE_PINS.items():
            if lef_pins(lef, master).get(pin) != "OUTPUT":
                raise CheckError(f"no output {pin} of {master} in the LEF")

    def tie_driven(self, index):
        """A net driven by tie cells alone, with nothing but inputs beside them"""
        if index not in self.tied:
            ties = others = 0
            for instance, pin in self.layout.nets[index][1]:
                if instance == "PIN":
                    others += 1
                    continue
                master = self.layout.components[instance][0]
                if TIE_PINS.get(master) == pin:
                    ties += 1
                    continue
                direction = lef_pins(self.lef, master).get(pin)
                if direction is None:
                    raise CheckError(f"no pin {pin} of {master} in the LEF ({instance})")
                others += direction != "INPUT"
            self.tied[index] = ties > 0 and others == 0
        return self.tied[index]

    def reasons(self, name, member):
        """Why a placed spare with the master of the mix is not free, if it is not"""
        master, origin, orientation = self.layout.components[name]
        found = []
        reference = self.reference.components[name]
        if reference[0] != master:
            found.append(f"master {master}, {reference[0]} in the reference")
        if reference[1:] != (origin, orientation):
            found.append(f"placed at {origin} {orientation}, at {reference[1]} {reference[2]} in the reference")
        pins = lef_pins(self.lef, master)
        unknown = sorted(set(self.layout.spare_pins[name]) - set(pins))
        if unknown:
            raise CheckError(f"no pin {', '.join(unknown)} of {master} in the LEF ({name})")
        for pin, direction in sorted(pins.items(), key=lambda item: item[1] != "INPUT"):
            index = self.layout.net_of.get((name, pin))
            net = self.layout.nets[index][0] if index is not None else None
            if direction == "INPUT":
                if member in self.flops and pin in CLOCK_AND_RESET:
                    continue
                if index is None:
                    found.append(f"input {pin} open")
                elif not self.tie_driven(index):
                    found.append(f"input {pin} on {net}")
            elif direction == "OUTPUT":
                if index is not None and len(self.layout.nets[index][1]) > 1:
                    found.append(f"output {pin} on {net}")
            else:
                raise CheckError(f"pin {pin} of {master} is {direction} in the LEF, neither input nor output")
        return found


def measure(layout, reference, mix, lef, limit):
    """Figures, problems and the coverage of each logic cell by each complete cluster"""
    hard, soft, used = [], [], {}
    flops = {member for member, master in mix.items() if master.startswith("sg13g2_sdf")}
    spares = Spares(layout, reference, lef, flops)

    # Spare cells against the reference
    names = {name for name in layout.components if name.startswith("spare_")}
    listed = {name for name in reference.components if name.startswith("spare_")}
    unknown = sorted(names - listed)
    if unknown:
        raise CheckError(f"{len(unknown)} spare cells of {layout.path} not in the reference {reference.path}: "
                         f"{', '.join(unknown[:EXAMPLES])}")
    masters, regions = Counter(), Counter()
    strays, clusters = [], set()
    for name in sorted(names):
        masters[layout.components[name][0]] += 1
        match = SPARE.match(name)
        if not match or not (match.group(3) in mix or TIE.match(match.group(3))):
            strays.append(name)
            continue
        regions[match.group(1)] += 1
    for name in listed:
        match = SPARE.match(name)
        if match and match.group(3) in mix:
            clusters.add(match.group(1) + match.group(2))
    clusters = sorted(clusters)
    if strays:
        soft.append(f"{len(strays)} spare cells not named spare_<region><two digits>_<member of the mix>: "
                    f"{', '.join(strays[:EXAMPLES])}")

    # Free spares by cluster
    members, free, missing = defaultdict(dict), defaultdict(list), defaultdict(list)
    for cluster in clusters:
        for member, master in mix.items():
            name = f"spare_{cluster}_{member}"
            place = layout.components.get(name)
            if not place or place[0] != master or not place[1]:
                missing[cluster].append(member)
                if name in listed:
                    used[name] = ["not in the DEF" if not place else "not placed" if not place[1]
                                  else f"{place[0]}, not {master} of the mix"]
                continue
            members[cluster][member] = place[1]
            found = spares.reasons(name, member)
            if found:
                used[name] = found
            else:
                free[cluster].append(member)
    complete = [cluster for cluster in clusters if len(free[cluster]) == len(mix)]
    incomplete = {}
    for cluster in clusters:
        if cluster in complete:
            continue
        parts = []
        if missing[cluster]:
            parts.append("no " + ", ".join(missing[cluster]))
        taken = [member for member in members[cluster] if member not in free[cluster]]
        if taken:
            parts.append("used " + ", ".join(taken))
        incomplete[cluster] = f"{cluster} ({', '.join(parts)})"
    if incomplete:
        soft.append(f"{len(incomplete)} incomplete spare clusters: {'; '.join(incomplete.values())}")
    if not complete:
        hard.append("no complete spare cluster")

    # Cluster locations and spread. A cluster lies where its gates are. Its flop
    # hangs on a leaf of the clock tree with a load in hand and may sit by that
    # leaf instead, so its distance is given apart.
    gates = [[origin for member, origin in members[cluster].items() if member not in flops] for cluster in complete]
    centres = np.array([np.mean(points, axis=0) for points in gates]).reshape(-1, 2)
    spreads = [np.abs(np.array(points) - centre).sum(axis=1).max() for points, centre in zip(gates, centres)]
    flop_distances = [max([abs(members[cluster][member][0] - centre[0]) + abs(members[cluster][member][1] - centre[1])
                           for member in flops] or [0.0])
                      for cluster, centre in zip(complete, centres)]

    # Distance of every logic cell to every complete cluster
    logic = [(name, origin) for name, (master, origin, _) in layout.components.items()
             if origin and not NOT_LOGIC.match(master) and not name.startswith("spare_")]
    cells = [name for name, _ in logic]
    if not cells:
        hard.append("no placed logic cell")
    origins = np.array([origin for _, origin in logic], dtype=float).reshape(-1, 2)
    distance = np.abs(origins[:, None, :] - centres[None, :, :]).sum(axis=2) / layout.units
    far = []

    figures = [f"FIGURE logic_cells {len(cells)}",
               f"FIGURE spare_clusters complete {len(complete)} incomplete {len(incomplete)}",
               "FIGURE spare_cells_by_master " + tally(masters),
               "FIGURE spare_cells_by_region " + tally(regions)]
    figures += [f"FIGURE free_spares {cluster} {len(free[cluster])} of {len(mix)}" for cluster in clusters]
    figures.append(f"FIGURE free_spares_total {sum(len(free[cluster]) for cluster in clusters)} "
                   f"of {len(mix) * len(clusters)}")
    if complete and cells:
        nearest = distance.min(axis=1)
        worst = int(nearest.argmax())
        widest = int(np.argmax(spreads))
        closest = complete[int(distance[worst].argmin())]
        figures += [f"FIGURE worst_distance {nearest[worst]:.1f} um {cells[worst]} to {closest}",
                    f"FIGURE widest_cluster {complete[widest]} {spreads[widest] / layout.units:.1f} um "
                    "from its location",
                    f"FIGURE farthest_flop {complete[int(np.argmax(flop_distances))]} "
                    f"{max(flop_distances) / layout.units:.1f} um from its cluster's gates"]
        beyond = np.flatnonzero(nearest > limit)
        far = [cells[index] for index in beyond]
        if beyond.size:
            order = beyond[np.argsort(-nearest[beyond])][:EXAMPLES]
            examples = ", ".join(f"{cells[index]} ({nearest[index]:.1f} um)" for index in order)
            soft.append(f"{beyond.size} of {len(cells)} logic cells beyond {limit:g} um of every complete "
                        f"cluster, e.g. {examples}")
    return dict(figures=figures, hard=hard, soft=soft, used=used, complete=complete, incomplete=incomplete,
                cells=cells, covered=distance <= limit, far=far)


def report(path, reference, mix, lef, limit, record=False):
    """Prints the figures and verdict, and returns the status and the measure"""
    start = time.time()
    try:
        layout = Layout(path)
        if reference is None or reference.resolve() == path.resolve():
            reference = layout
        else:
            reference = Layout(reference, nets=False)
        result = measure(layout, reference, mix, lef, limit)
    except (CheckError, OSError) as error:
        print(f"FAIL spare-reach {error}")
        return 1, None
    print("\n".join(result["figures"]))
    for name, found in sorted(result["used"].items()):
        print(f"INFO spare-reach {name} not free: {', '.join(found)}")
    for problem in result["hard"]:
        print(f"FAIL spare-reach {problem}")
    for problem in result["soft"]:
        print(f"{'INFO' if record else 'FAIL'} spare-reach {problem}")
    failed = result["hard"] or (result["soft"] and not record)
    if not failed and record:
        print(f"PASS spare-reach figures recorded against {reference.path}, "
              f"{len(result['complete'])} complete clusters")
    elif not failed:
        print(f"PASS spare-reach every one of {len(result['cells'])} logic cells within {limit:g} um "
              "of a complete cluster")
    print(f"FIGURE run_time {time.time() - start:.1f} s")
    return (1 if failed else 0), result


def sole_cover(result, path):
    """The complete cluster that alone covers the most logic cells, and those cells"""
    covered = result["covered"]
    sole = covered.sum(axis=1) == 1
    alone = (covered & sole[:, None]).sum(axis=0)
    choice = int(alone.argmax())
    if alone[choice] == 0:
        raise CheckError(f"every logic cell of {path} is covered by two clusters or more, so no self-test can fail")
    cells = [result["cells"][index] for index in np.flatnonzero(covered[:, choice] & sole)]
    return result["complete"][choice], cells


def drop_cluster(layout, cluster, copy):
    """Copies the DEF without one cluster, its tie cells and its connections"""
    prefix = f"spare_{cluster}_"
    components = [statement for statement in layout.statements["COMPONENTS"]
                  if not COMPONENT.match(statement).group(1).startswith(prefix)]
    nets = []
    for statement in layout.statements["NETS"]:
        if prefix not in statement:
            nets.append(statement)
            continue
        match = NET.match(statement)
        kept = [connection for connection in CONNECTION.finditer(match.group(2))
                if not connection.group(1).startswith(prefix)]
        if kept:
            nets.append(statement[:match.end(1)] + "".join(" " + connection.group(0) for connection in kept)
                        + statement[match.end(2):])
    layout.rewrite(copy, COMPONENTS=components, NETS=nets)


def use_spare(layout, cluster, mix, lef, copy):
    """Copies the DEF with one gate of the cluster wired into logic nets, and returns that gate"""
    gate = next(member for member, master in mix.items() if not master.startswith("sg13g2_sdf"))
    name = f"spare_{cluster}_{gate}"
    pins = lef_pins(lef, mix[gate])
    input_pin = next(pin for pin, direction in pins.items() if direction == "INPUT")
    output_pin = next(pin for pin, direction in pins.items() if direction == "OUTPUT")
    tie_net = layout.net_of.get((name, input_pin))
    if tie_net is None:
        raise CheckError(f"{layout.path}: input {input_pin} of {name} is on no net")

    # Two nets among logic cells alone
    ordinary = []
    for index, (_, connections) in enumerate(layout.nets):
        if len(connections) > 1 and all(
                instance != "PIN" and not instance.startswith("spare_")
                and not NOT_LOGIC.match(layout.components[instance][0]) for instance, _ in connections):
            ordinary.append(index)
            if len(ordinary) == 2:
                break
    if len(ordinary) < 2:
        raise CheckError(f"{layout.path}: fewer than two nets among logic cells alone")

    # Input off its tie net, onto the first of them, and the output on the second
    nets = list(layout.statements["NETS"])
    match = NET.match(nets[tie_net])
    header = nets[tie_net][:match.end(2)]
    connection = re.compile(rf"\s*\(\s*{re.escape(name)}\s+{re.escape(input_pin)}\s*\)")
    nets[tie_net] = connection.sub("", header, count=1) + nets[tie_net][match.end(2):]
    for index, connected in zip(ordinary, (input_pin, output_pin)):
        match = NET.match(nets[index])
        nets[index] = nets[index][:match.end(1)] + f" ( {name} {connected} )" + nets[index][match.end(1):]
    layout.rewrite(copy, NETS=nets)
    return name, [f"input {input_pin} on {layout.nets[ordinary[0]][0]}",
                  f"output {output_pin} on {layout.nets[ordinary[1]][0]}"]


def self_test(path, mix, lef, limit, dropped, used):
    """Copies of a passing spare database that must fail on exactly the cells of one cluster"""
    layout = Layout(path)
    result = measure(layout, layout, mix, lef, limit)
    problems = result["hard"] + result["soft"]
    if problems:
        raise CheckError(f"{path} fails already: {problems[0]}")
    cluster, cells = sole_cover(result, path)
    status = 0

    # Cluster dropped
    if dropped:
        drop_cluster(layout, cluster, dropped)
        print(f"Without cluster {cluster}, the sole cover of {len(cells)} logic cells:")
        failed, copy = report(dropped, None, mix, lef, limit)
        if not failed or not copy or copy["hard"] or len(copy["soft"]) != 1 or set(copy["far"]) != set(cells):
            print(f"FAIL spare-reach self-test: expected a failure on exactly those {len(cells)} logic cells")
            status = 1
        else:
            print(f"PASS spare-reach self-test, cluster {cluster} dropped, {len(cells)} cells beyond reach as expected")

    # One gate of the cluster used
    if used:
        name, reasons = use_spare(layout, cluster, mix, lef, used)
        print(f"With {name} wired to logic ({', '.join(reasons)}), {cluster} is the sole cover "
              f"of {len(cells)} logic cells:")
        failed, copy = report(used, None, mix, lef, limit)
        if (not failed or not copy or copy["hard"] or len(copy["soft"]) != 2 or list(copy["incomplete"]) != [cluster]
                or copy["used"] != {name: reasons} or set(copy["far"]) != set(cells)):
            print(f"FAIL spare-reach self-test: expected exactly {cluster} incomplete for {name} "
                  f"and exactly those {len(cells)} logic cells beyond reach")
            status = 1
        else:
            print(f"PASS spare-reach self-test, {name} used, {cluster} incomplete, "
                  f"{len(cells)} cells beyond reach as expected")
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--mix", type=Path, default=ROOT / "eco/spare_cluster.txt")
    parser.add_argument("--lef", type=Path, help=f"standard cell LEF, by default $FLOW_HOME/{LEF}")
    parser.add_argument("--reference", type=Path, help="the spare database, by default the DEF measured")
    parser.add_argument("--limit", type=float, default=250.0, help="Manhattan distance in um")
    parser.add_argument("--record", action="store_true",
                        help="record reach and free spares of a metal revision, failing only where they cannot be "
                             "measured")
    parser.add_argument("--drop-cluster", type=Path, metavar="COPY",
                        help="write COPY without the cluster that alone covers most cells and expect it to fail")
    parser.add_argument("--use-spare", type=Path, metavar="COPY",
                        help="write COPY with a gate of that cluster wired to logic and expect it to fail")
    arguments = parser.parse_args()
    try:
        mix = read_mix(arguments.mix)
        if not arguments.lef and not os.environ.get("FLOW_HOME"):
            raise CheckError("no --lef, and FLOW_HOME is not set")
        lef = read_lef(arguments.lef or Path(os.environ["FLOW_HOME"]) / LEF)
    except (CheckError, OSError) as error:
        print(f"FAIL spare-reach {error}")
        return 1
    if not (arguments.drop_cluster or arguments.use_spare):
        return report(arguments.def_file, arguments.reference, mix, lef, arguments.limit, arguments.record)[0]

    try:
        return self_test(arguments.def_file, mix, lef, arguments.limit, arguments.drop_cluster, arguments.use_spare)
    except (CheckError, OSError) as error:
        print(f"FAIL spare-reach self-test could not run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
