#!/usr/bin/env python3
"""Four-state simulation of lumihist: no unknown control output after reset."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COMPILE_SECONDS = 120
RUN_SECONDS = 300
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
KIT_LIBERTY = [
    KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    KIT / "sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib",
]
ELABORATE_SECONDS = 300
KIT_MODELS = [
    KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
# Timing-check notes of the kit's cell models, which Icarus ignores
KIT_NOISE = re.compile(r"sorry: ifnone with an edge-sensitive path is not supported")


class CheckError(Exception):
    pass


def compile_bench(sources, work, options=()):
    """Returns the simulation image, or None and the first errors when Icarus cannot elaborate."""
    image = work / "xprop.vvp"
    log = work / "iverilog.log"
    # FUNCTIONAL selects the SRAM's behavioural core without its timing checks
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", *options, "-s", "xprop_tb", "-o", str(image),
               str(ROOT / "tests/xprop_tb.sv"), *map(str, sources), *map(str, KIT_MODELS)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=COMPILE_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError(f"iverilog timed out after {COMPILE_SECONDS} s")
    messages = [line for line in (result.stdout + result.stderr).splitlines() if not KIT_NOISE.search(line)]
    log.write_text("\n".join(messages) + "\n")
    if result.returncode != 0 or not image.exists():
        errors = [line for line in messages if "error" in line] or messages
        return None, errors
    return image, []


def run_bench(image, work):
    log = work / "xprop.log"
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation timed out after {RUN_SECONDS} s")
    log.write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("XPROP", "checked", "read"))]
    verdicts = [line for line in lines if line.startswith("XPROP")]
    passed = result.returncode == 0 and verdicts == ["XPROP PASS"]
    return passed, lines, log


def check_netlist(netlist, work):
    for path in [netlist, *KIT_MODELS]:
        if not path.is_file():
            raise CheckError(f"{path} is missing")
    work.mkdir(parents=True, exist_ok=True)
    image, errors = compile_bench([netlist], work)
    if image is None:
        raise CheckError(f"iverilog could not build the bench on {netlist}: {' / '.join(errors[:3])}")
    return run_bench(image, work)


def elaborate_rtl(sources, work):
    """Writes the RTL as Yosys elaborates it: processes turned into flops and muxes, nothing optimized or mapped."""
    work.mkdir(parents=True, exist_ok=True)
    elaborated = work / "lumihist_elaborated.v"
    script = work / "elaborate.ys"
    lines = [f"read_liberty -lib {lib}" for lib in KIT_LIBERTY]
    lines += ["read_slang --top lumihist " + " ".join(map(str, sources)),
              "hierarchy -top lumihist", "proc", "opt_clean", "bwmuxmap", "bmuxmap", "demuxmap",
              f"write_verilog -noattr {elaborated}"]
    script.write_text("\n".join(lines) + "\n")
    log = work / "yosys.log"
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], capture_output=True, text=True,
                                timeout=ELABORATE_SECONDS, env={**os.environ, "TMPDIR": "/tmp"})
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys timed out after {ELABORATE_SECONDS} s")
    if result.returncode != 0 or not elaborated.is_file():
        raise CheckError(f"yosys could not elaborate the RTL, see {log}")
    return elaborated


def check_rtl(sources, work):
    """Runs the bench on the RTL, or on its Yosys elaboration where Icarus cannot read the RTL itself."""
    design = json.loads((ROOT / "design.json").read_text())
    options = ["-gsupported-assertions"] + [f"-I{ROOT / folder}" for folder in design.get("inc") or []]
    work.mkdir(parents=True, exist_ok=True)
    image, errors = compile_bench(sources, work, options)
    if image is not None:
        passed, lines, log = run_bench(image, work)
        return passed, lines, log, "RTL"
    # Icarus 13 stops at a generate variable in a constant expression
    # (rtl/register_file.sv), so the RTL is simulated as Yosys elaborates it.
    # Its muxes propagate X where the RTL's if statements would pick a branch,
    # so this run is the stricter of the two.
    reason = errors[0]
    elaborated = elaborate_rtl(sources, work / "elaborated")
    image, errors = compile_bench([elaborated], work / "elaborated")
    if image is None:
        raise CheckError(f"iverilog could not build the bench on {elaborated}: {' / '.join(errors[:3])}")
    passed, lines, log = run_bench(image, work / "elaborated")
    return passed, lines, log, f"RTL as elaborated by Yosys, since Icarus cannot read it ({reason})"


def untie_reset(netlist, copy, output):
    """Ties high the reset pin of the flop that drives an output, in a copy of the netlist."""
    parts = netlist.read_text().split(";")
    drives = re.compile(r"\.Q\(\s*%s\s*\)" % re.escape(output))
    found = [index for index, part in enumerate(parts) if drives.search(part) and ".RESET_B(" in part]
    if len(found) != 1:
        raise CheckError(f"{netlist}: {len(found)} flops with a reset pin drive {output}")
    parts[found[0]] = re.sub(r"\.RESET_B\(\s*[^()]*?\s*\)", ".RESET_B(1'b1)", parts[found[0]])
    copy.write_text(";".join(parts))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, default=ROOT / "build/lumihist/synth.v")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json",
                        help="design file whose RTL is simulated (a patched copy's for an ECO database)")
    parser.add_argument("--build", type=Path, default=ROOT / "build/checks/xprop")
    parser.add_argument("--break-reset", action="store_true",
                        help="tie off the reset of the res_valid flop in a copy of the netlist and expect failure")
    parser.add_argument("--break-rtl-reset", action="store_true",
                        help="take the reset value of res_valid out of a copy of the RTL and expect failure")
    arguments = parser.parse_args()

    if arguments.break_reset:
        work = arguments.build / "broken"
        record = arguments.build / "broken_reset.txt"
        try:
            if not arguments.netlist.is_file():
                raise CheckError(f"{arguments.netlist} is missing")
            work.mkdir(parents=True, exist_ok=True)
            copy = work / f"{arguments.netlist.stem}_res_valid_unreset.v"
            untie_reset(arguments.netlist, copy, "res_valid")
            passed, lines, _ = check_netlist(copy, work)
        except (CheckError, OSError, subprocess.SubprocessError) as error:
            print(f"FAIL xprop self-test could not run: {error}")
            return 1
        if passed or not any("res_valid is x" in line for line in lines):
            print("FAIL xprop self-test: with the res_valid flop's reset tied off, no unknown res_valid was seen")
            return 1
        failures = [line for line in lines if line.startswith("XPROP FAIL")]
        text = ["With the reset pin of the res_valid flop tied high, the check failed as it must:"] + failures
        record.write_text("\n".join(text) + "\n")
        print("\n".join(text))
        print(f"PASS xprop self-test, record in {record}")
        return 0

    if arguments.break_rtl_reset:
        work = arguments.build / "broken_rtl"
        record = arguments.build / "broken_rtl_reset.txt"
        try:
            design = json.loads((ROOT / "design.json").read_text())
            work.mkdir(parents=True, exist_ok=True)
            sources = []
            for name in design["files"]:
                text = (ROOT / name).read_text()
                if name.endswith("output_fifo.sv"):
                    if text.count("res_valid <= 1'b0;") != 1:
                        raise CheckError(f"{name}: the reset value of res_valid was not found once")
                    text = text.replace("res_valid <= 1'b0;", "res_valid <= res_valid;")
                copy = work / Path(name).name
                copy.write_text(text)
                sources.append(copy)
            passed, lines, _, label = check_rtl(sources, work)
        except (CheckError, OSError, KeyError, ValueError, subprocess.SubprocessError) as error:
            print(f"FAIL xprop RTL self-test could not run: {error}")
            return 1
        if passed or not any("res_valid is x" in line for line in lines):
            print("FAIL xprop RTL self-test: without the reset value of res_valid, no unknown res_valid was seen")
            return 1
        failures = [line for line in lines if line.startswith("XPROP FAIL")]
        text = [f"Without the reset value of res_valid in the {label}, the check failed as it must:"] + failures
        record.write_text("\n".join(text) + "\n")
        print("\n".join(text))
        print(f"PASS xprop RTL self-test, record in {record}")
        return 0

    # Synthesized netlist
    failed = False
    try:
        passed, lines, log = check_netlist(arguments.netlist, arguments.build / "netlist")
    except (CheckError, OSError, subprocess.SubprocessError) as error:
        print(f"FAIL xprop {error}")
        return 1
    print("\n".join(lines))
    print(f"{'PASS' if passed else 'FAIL'} xprop {arguments.netlist.name}, log in {log}")
    failed |= not passed

    # RTL
    try:
        design = json.loads(arguments.design.read_text())
        sources = [ROOT / name for name in design["files"]]
        passed, lines, log, label = check_rtl(sources, arguments.build / "rtl")
        print("\n".join(lines))
        print(f"{'PASS' if passed else 'FAIL'} xprop {label}, log in {log}")
        failed |= not passed
    except (CheckError, OSError, KeyError, ValueError, subprocess.SubprocessError) as error:
        print(f"FAIL xprop RTL {error}")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
