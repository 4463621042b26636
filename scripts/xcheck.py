#!/usr/bin/env python3
# ============================================================================
# xcheck.py
# Four-state reset simulation of a netlist in Icarus
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import read_netlist, rename_clashes  # noqa: E402

BUILD_LIMIT = 600
RUN_LIMIT   = 600
Q_DELAY_NS  = 0.1
TOP         = "vence_prd"


def fail(message):
    print(f"FAIL xcheck: {message}")
    sys.exit(1)


def run(command, limit, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=limit)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {limit} s")
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")

    # The kit's cell models carry specify paths that Icarus skips with a
    # "sorry: ifnone" line each. They hold only zero delays.
    lines = [line for line in (result.stdout + result.stderr).splitlines() if "sorry: ifnone" not in line]
    Path(log).write_text("\n".join(lines) + "\n")
    return result.returncode, lines


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Icarus passes a zero-delay clock edge on at once, so a flop early on the
# clock tree changes its Q before a flop further down takes its D, and bits
# are lost. The Q and Q_N buffers of every flip-flop and latch are given a
# delay shorter than any clock phase, which keeps the unknowns they hold.
def cell_models(source, copy):
    modules = re.split(r"(?m)^(?=module\s)", source.read_text())
    delayed = 0
    for index, module in enumerate(modules):
        if not module.startswith("module"):
            continue
        name = module.split()[1]
        module, count = re.subn(r"(?m)^(\s*buf\s*)\((Q|Q_N)\s*,", rf"\1#({Q_DELAY_NS}) (\2,", module)
        sequential = re.search(r"(?m)^\s*ihp_(dff|latch)\w*\s*\(\s*int_fwire_IQ\s*,", module) is not None
        if sequential != (count > 0):
            fail(f"cannot find the outputs of {name} in {source}")
        delayed += sequential
        modules[index] = module
    if delayed == 0:
        fail(f"no flip-flop or latch found in {source}")
    Path(copy).write_text("".join(modules))
    return delayed


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check that no control output of a netlist is unknown after reset.")
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/checks/xcheck")
    arguments = parser.parse_args()

    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    netlist = Path(arguments.netlist)
    if not netlist.is_file():
        fail(f"netlist {netlist} is missing")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    cells = kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    models = [kit / "sg13g2_stdcell/verilog/sg13g2_udp.v",
              kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
              kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    testbench = Path(__file__).with_suffix(".sv")
    missing = [str(p) for p in [testbench, cells] + models if not p.is_file()]
    if missing:
        fail(f"missing {', '.join(missing)}")

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    image = work / "xcheck.vvp"
    image.unlink(missing_ok=True)
    delayed = cell_models(cells, work / "cells.v")
    print(f"xcheck: {netlist}, Q delayed by {Q_DELAY_NS} ns in {delayed} flip-flop and latch models")

    # An instance that shares its name with a net is illegal Verilog, which
    # Icarus rejects. The copy for simulation renames such instances.
    try:
        instances, _ = read_netlist(netlist, TOP)
    except (OSError, ValueError) as error:
        fail(str(error))
    clashes = rename_clashes(netlist, instances, work / "netlist.v")
    print(f"xcheck: {len(instances)} instances, {len(clashes)} renamed for sharing their name with a net")

    # Build
    code, lines = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xcheck_tb", "-o", str(image)]
                      + [str(p) for p in [testbench, work / "netlist.v", work / "cells.v"] + models],
                      BUILD_LIMIT, work / "build.log")
    if code != 0 or not image.is_file():
        print("\n".join(lines[-20:]))
        fail(f"iverilog stopped with exit code {code}, log in {work / 'build.log'}")

    # Run
    code, lines = run(["vvp", "-n", str(image)], RUN_LIMIT, work / "run.log")
    print("\n".join(line for line in lines if line.startswith(("ERROR", "xcheck", "XCHECK"))))
    if code != 0:
        fail(f"vvp stopped with exit code {code}, log in {work / 'run.log'}")
    if "XCHECK FAIL" in lines:
        fail(f"the testbench failed, log in {work / 'run.log'}")
    if "XCHECK PASS" not in lines:
        fail(f"no XCHECK PASS line, log in {work / 'run.log'}")
    print("PASS xcheck: no control output unknown after reset")


if __name__ == "__main__":
    main()
