#!/usr/bin/env python3
"""Runs a command and records the peak resident memory of its whole process tree and its wall time."""

import argparse
import os
import subprocess
import sys
import time


def children_of():
    """Parent of every process, from /proc."""
    parents = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stream:
                fields = stream.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        parents[int(entry)] = int(fields[1])
    tree = {}
    for pid, parent in parents.items():
        tree.setdefault(parent, []).append(pid)
    return tree


def resident_kib(pid):
    try:
        with open(f"/proc/{pid}/status") as stream:
            for line in stream:
                if line.startswith("VmRSS:"):
                    return int(line.split()[1])
    except OSError:
        pass
    return 0


def tree_resident_kib(root):
    tree = children_of()
    total = 0
    pending = [root]
    while pending:
        pid = pending.pop()
        total += resident_kib(pid)
        pending.extend(tree.get(pid, []))
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="file for the peak and the wall time")
    parser.add_argument("--interval", type=float, default=2.0, help="seconds between samples")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        sys.exit("tree_memory: no command")

    start = time.time()
    process = subprocess.Popen(command)
    peak = 0
    while process.poll() is None:
        peak = max(peak, tree_resident_kib(process.pid))
        time.sleep(arguments.interval)
    wall = time.time() - start
    with open(arguments.out, "w") as stream:
        stream.write(f"peak_memory_gib {peak / 1048576:.2f}\nwall_seconds {wall:.0f}\nexit {process.returncode}\n")
    return process.returncode


if __name__ == "__main__":
    sys.exit(main())
