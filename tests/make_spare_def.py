#!/usr/bin/env python3
"""A small placed and connected DEF with spare clusters for the reach check"""

import argparse
import os
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from spare_reach import CLOCK_AND_RESET, LEF, read_lef  # noqa: E402

UNITS = 1000
LOGIC_MASTERS = ["sg13g2_nand2_1", "sg13g2_inv_1", "sg13g2_dfrbpq_1", "sg13g2_a21oi_1", "sg13g2_buf_4"]
LOGIC_NETS = 40

# Logic over the left 1000 x 600 um, an SRAM and filler to the right of it. On a 250 x 200 um
# grid of clusters no cell is more than 225 um from the nearest one.
LOGIC_WIDTH, HEIGHT, DIE_WIDTH = 1000, 600, 1400
CLUSTER_X = [125, 375, 625, 875]
CLUSTER_Y = [100, 300, 500]
REGIONS = ["west", "centre", "centre", "east"]


def net(name, connections, use="SIGNAL"):
    """A net statement over several lines, as the flow writes them"""
    groups = [connections[start:start + 6] for start in range(0, len(connections), 6)]
    lines = [" ".join(f"( {instance} {pin} )" for instance, pin in group) for group in groups]
    return f"    - {name} " + "\n      ".join(lines) + f" + USE {use} ;"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--mix", type=Path, default=ROOT / "eco/spare_cluster.txt")
    parser.add_argument("--lef", type=Path, help=f"standard cell LEF, by default $FLOW_HOME/{LEF}")
    parser.add_argument("--cells", type=int, default=400)
    parser.add_argument("--drop-member", metavar="MEMBER", help="leave this member out of the first cluster")
    parser.add_argument("--use-spare", metavar="MEMBER", help="wire this gate of the first cluster into the logic")
    arguments = parser.parse_args()
    mix = [line.split() for line in arguments.mix.read_text().splitlines() if line.split() and line[0] != "#"]
    lef = read_lef(arguments.lef or Path(os.environ["FLOW_HOME"]) / LEF)
    draw = random.Random(7)

    def component(name, master, x, y):
        return f"    - {name} {master} + PLACED ( {round(x * UNITS)} {round(y * UNITS)} ) N ;"

    logic, lines = [], []
    for index in range(arguments.cells):
        logic.append((f"_{index:05d}_", draw.choice(LOGIC_MASTERS)))
        lines.append(component(*logic[-1], draw.uniform(0, LOGIC_WIDTH), draw.uniform(0, HEIGHT)))
    clock, reset = [("PIN", "clk")], [("PIN", "rst_n")]
    nets = []

    # Clusters with their members within 10 um of the grid point, their inputs on four tie nets
    for column, x in enumerate(CLUSTER_X):
        for row, y in enumerate(CLUSTER_Y):
            cluster = f"{REGIONS[column]}{column * len(CLUSTER_Y) + row:02d}"
            inputs = []
            for member, master in mix:
                if member == arguments.drop_member and column == row == 0:
                    continue
                name = f"spare_{cluster}_{member}"
                lines.append(component(name, master, x + draw.uniform(-10, 10), y + draw.uniform(-10, 10)))
                for pin, direction in lef[master].items():
                    if pin == "CLK":
                        clock.append((name, pin))
                    elif pin == "RESET_B":
                        reset.append((name, pin))
                    elif direction == "INPUT":
                        inputs.append((name, pin))
            lines += [component(f"spare_{cluster}_tielo{index}", "sg13g2_tielo", x + 12, y + 2 * index)
                      for index in range(4)]
            share = -(-len(inputs) // 4)
            for index in range(4):
                nets.append([f"spare_{cluster}_low{index}",
                             inputs[index * share:(index + 1) * share] + [(f"spare_{cluster}_tielo{index}", "L_LO")]])

    # Logic nets, each from an output to two inputs
    loads = []
    for name, master in logic:
        for pin, direction in lef[master].items():
            if pin in CLOCK_AND_RESET:
                (clock if pin == "CLK" else reset).append((name, pin))
            elif direction == "INPUT":
                loads.append((name, pin))
    draw.shuffle(loads)
    logic_nets = []
    for index, (name, master) in enumerate(logic[:LOGIC_NETS]):
        output = next(pin for pin, direction in lef[master].items() if direction == "OUTPUT")
        logic_nets.append([f"n{index:04d}", [(name, output)] + loads[2 * index:2 * index + 2]])

    # A spare gate wired as a metal revision would, one input off its tie net onto a logic net
    # and its output driving a load taken off another logic net
    if arguments.use_spare:
        name = f"spare_{REGIONS[0]}00_{arguments.use_spare}"
        master = dict(mix)[arguments.use_spare]
        pin = next(pin for pin, direction in lef[master].items()
                   if direction == "INPUT" and pin not in CLOCK_AND_RESET)
        output = next(pin for pin, direction in lef[master].items() if direction == "OUTPUT")
        for _, connections in nets:
            if (name, pin) in connections:
                connections.remove((name, pin))
        logic_nets[0][1].append((name, pin))
        moved = logic_nets[1][1].pop()
        logic_nets.append([f"eco_{arguments.use_spare}", [(name, output), moved]])

    # Cells that are not logic, some beyond every cluster
    lines += [component("u_cmem_00.u_macro", "RM_IHPSG13_1P_1024x64_c2_bm_bist", 1100, 100),
              component("FILLER_0_0", "sg13g2_fill_8", 1300, 500),
              component("FILLER_0_1", "sg13g2_decap_4", 1310, 500),
              component("ANTENNA_1", "sg13g2_antennanp", 1350, 20),
              component("TIE_0", "sg13g2_tiehi", 1380, 590)]

    statements = ([net("clk", clock, "CLOCK"), net("rst_n", reset)]
                  + [net(name, connections) for name, connections in logic_nets + nets])
    arguments.def_file.parent.mkdir(parents=True, exist_ok=True)
    arguments.def_file.write_text(
        "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN lumihist ;\n"
        f"UNITS DISTANCE MICRONS {UNITS} ;\n"
        f"DIEAREA ( 0 0 ) ( {DIE_WIDTH * UNITS} {HEIGHT * UNITS} ) ;\n\n"
        f"COMPONENTS {len(lines)} ;\n" + "\n".join(lines) + "\nEND COMPONENTS\n\n"
        "PINS 2 ;\n    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;\n"
        "    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;\nEND PINS\n\n"
        f"NETS {len(statements)} ;\n" + "\n".join(statements) + "\nEND NETS\n\nEND DESIGN\n")


if __name__ == "__main__":
    main()
