#!/usr/bin/env python3
"""Gives every flop of a reset skew netlist its D delay, by register name or from a seeded spread."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

# An instance of a flop model, as Yosys writes it: type, then a plain or escaped name
FLOP = re.compile(r"^(\s*)(reset_skew_dff_\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)


def register_of(instance):
    """u_sequencer.crossings[5]$_DFFE_PN0P_ belongs to u_sequencer.crossings"""
    name = instance.lstrip("\\")
    return re.split(r"[\[$]", name, maxsplit=1)[0]


def spread_delay(instance, spread, seed):
    if spread <= 0:
        return 0
    digest = hashlib.sha256(f"{seed}:{instance}".encode()).digest()
    return int.from_bytes(digest[:4], "little") % (spread + 1)


def named_delay(text):
    register, _, picoseconds = text.rpartition(":")
    if not register or not picoseconds.isdigit():
        raise argparse.ArgumentTypeError(f"'{text}' is not <register>:<ps>")
    return register, int(picoseconds)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--late", type=named_delay, action="append", default=[],
                        help="<register>:<ps>, the D delay of every flop of that register")
    parser.add_argument("--spread", type=int, default=0, help="D delay of 0 to this many ps on the other flops")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    if not arguments.netlist.is_file():
        print(f"reset_skew.py: {arguments.netlist} is missing")
        return 1
    text = arguments.netlist.read_text()
    named = dict(arguments.late)
    counts = {register: 0 for register in named}
    others = 0

    def annotate(match):
        nonlocal others
        indent, model, instance = match.groups()
        register = register_of(instance)
        if register in named:
            counts[register] += 1
            delay = named[register]
        else:
            others += 1
            delay = spread_delay(instance, arguments.spread, arguments.seed)
        return f"{indent}{model} #(.LATE_PS({delay})) {instance} ("

    annotated = FLOP.sub(annotate, text)
    if others + sum(counts.values()) == 0:
        print(f"reset_skew.py: no flop models in {arguments.netlist}")
        return 1

    status = 0
    for register, delay in named.items():
        if counts[register] == 0:
            print(f"reset_skew.py: no flop of {register} in {arguments.netlist}")
            status = 1
        else:
            flops = "1 flop" if counts[register] == 1 else f"{counts[register]} flops"
            print(f"D delay {delay} ps on {register} ({flops})")
    print(f"D delay 0 to {max(arguments.spread, 0)} ps on the other {others} flops, seed {arguments.seed}")
    if status == 0:
        arguments.output.write_text(annotated)
    return status


if __name__ == "__main__":
    sys.exit(main())
