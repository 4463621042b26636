#!/usr/bin/env python3
# ============================================================================
# idle_power.py
# Gate-level idle activity and its typical-corner power
# ============================================================================

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import read_liberty, read_netlist, rename_clashes  # noqa: E402

BUILD_LIMIT  = 3600
RUN_LIMIT    = 1800
POWER_LIMIT  = 1800
THREADS      = 4
DSP_PERIOD   = 8.695e-9
CFG_PERIOD   = 40e-9
MIN_COVERAGE = 0.95

# Service period of the plan, in clk_dsp cycles of one 10 ms PRACH period
SERVICE_CYCLES = 1_150_000
SEARCH_CYCLES  = 8 * 32_768
BURST_CYCLES   = 184_000
SAMPLES        = 16_384


def fail(message):
    print(f"FAIL idle power: {message}")
    sys.exit(1)


def run(command, limit, log, environment=None):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=limit,
                                    env=environment)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {limit} s, log in {log}")
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    if result.returncode != 0:
        print("\n".join(Path(log).read_text().splitlines()[-15:]))
        fail(f"{command[0]} stopped with exit code {result.returncode}, log in {log}")


def replace_if_changed(new, target):
    if target.is_file() and target.read_bytes() == new.read_bytes():
        new.unlink()
    else:
        new.replace(target)


def group_mw(report, group):
    entry = report[group.capitalize()]
    return {key: 1e3 * float(entry[key]) for key in ("internal", "switching", "leakage", "total")}


def main():
    parser = argparse.ArgumentParser(description="Idle power of the final netlist from its own gate-level run.")
    parser.add_argument("netlist", type=Path, nargs="?", default=Path("build/eco/flow/8_eco.v"))
    parser.add_argument("--odb", type=Path)
    parser.add_argument("--spef", type=Path, default=Path("build/signoff/eco/parasitics/typ_1p20V_25C.spef"))
    parser.add_argument("--report", type=Path, default=Path("build/signoff/eco/report.json"),
                        help="sign-off report whose power_mw is the workload figure")
    parser.add_argument("--work", type=Path, default=Path("build/power12/idle"))
    parser.add_argument("--cycles", type=int, default=20_000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--activity", type=Path, help="use this activity file instead of simulating")
    parser.add_argument("--top", default="vence_prd")
    arguments = parser.parse_args()

    for variable in ("PDK_ROOT", "FLOW_HOME"):
        if variable not in os.environ:
            fail(f"{variable} is not set")
    odb = arguments.odb or arguments.netlist.with_suffix(".odb")
    liberty = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    sram_models = [sram / "RM_IHPSG13_1P_512x64_c2_bm_bist.v", sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    scripts = Path(__file__).resolve().parent
    testbench = scripts.parent / "tb/vence_prd_idle_tb.sv"
    gate_model = scripts / "scan_shift.sv"
    for path in [arguments.netlist, odb, arguments.spef, arguments.report, liberty, testbench, gate_model] \
            + sram_models:
        if not path.is_file():
            fail(f"{path} is missing")
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    activity = work / "idle.vcd"

    # Simulation
    if arguments.activity:
        activity = arguments.activity.resolve()
    else:
        activity.unlink(missing_ok=True)
        try:
            read_liberty(liberty)
            instances, _ = read_netlist(arguments.netlist, arguments.top)
        except (OSError, ValueError) as error:
            fail(str(error))
        # The netlist copy and the models are rewritten only when they
        # change, so that an unchanged build is not made again.
        copy = work / "netlist.new"
        rename_clashes(arguments.netlist, instances, copy)
        replace_if_changed(copy, work / "netlist.v")
        models = work / "cells.v"
        run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {work / 'cells.new'}"],
            BUILD_LIMIT, work / "models.log")
        replace_if_changed(work / "cells.new", models)

        # The clock gate model sits in the scan shift testbench, whose own
        # top module is left unused here.
        binary = work / "obj" / "idle"
        sources = [testbench, gate_model, models, work / "netlist.v"] + sram_models
        if binary.is_file() and binary.stat().st_mtime > max(path.stat().st_mtime for path in sources):
            print(f"simulation build {binary} is current")
        else:
            run(["verilator", "--binary", "--timing", "--trace-vcd", "-j", str(THREADS), "--build-jobs", str(THREADS),
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
                 "--x-assign", "unique", "--x-initial", "unique",
                 "--top-module", "vence_prd_idle_tb", "--Mdir", str(work / "obj"), "-o", "idle",
                 str(testbench), str(gate_model), str(models), str(work / "netlist.v")] + [str(p) for p in sram_models],
                BUILD_LIMIT, work / "build.log")
        run([str(binary), f"+cycles={arguments.cycles}", f"+activity={activity}",
             f"+seed={arguments.seed}", f"+verilator+seed+{arguments.seed}", "+verilator+rand+reset+2"],
            RUN_LIMIT, work / "run.log")
        summary = [line for line in (work / "run.log").read_text().splitlines() if line.startswith("idle window")]
        if not summary:
            fail(f"the simulation did not reach the end of its window, log in {work / 'run.log'}")
        print(summary[0])
    if not activity.is_file() or activity.stat().st_size == 0:
        fail(f"no activity in {activity}")

    # Power
    for stale in ("origins.txt", "power.json"):
        (work / stale).unlink(missing_ok=True)
    environment = dict(os.environ, IDLE_ODB=str(odb.resolve()), IDLE_SPEF=str(arguments.spef.resolve()),
                       IDLE_ACTIVITY=str(activity), IDLE_SCOPE="vence_prd_idle_tb/dut", IDLE_WORK=str(work))
    run(["openroad", "-no_init", "-no_splash", "-exit", str(scripts / "idle_power.tcl")], POWER_LIMIT,
        work / "power.log", environment)
    if not (work / "power.json").is_file() or not (work / "origins.txt").is_file():
        fail(f"OpenSTA wrote no power report, log in {work / 'power.log'}")

    # Coverage
    # A pin counts as annotated when its activity came from the file, or
    # from the clock for a pin of the clock network, which OpenSTA prefers
    # to the file there. Liberty's internal pins are left out.
    origins = {}
    clocks = {}
    feedthrough = (0.0, 0)
    for line in (work / "origins.txt").read_text().splitlines():
        fields = line.split()
        if fields[0] in ("clk_dsp", "cfg_clk"):
            clocks[fields[0]] = (float(fields[1]), fields[2])
        elif fields[0] == "ft_in":
            feedthrough = (float(fields[1]), int(fields[2]))
        else:
            origins[fields[0]] = int(fields[1])
    pins = sum(origins.values())
    annotated = sum(count for origin, count in origins.items() if origin in ("vcd", "saif", "clock"))
    coverage = annotated / pins if pins else 0.0
    print(f"activity origins: {origins}")
    print(f"annotated pins: {annotated} of {pins} ({100 * coverage:.1f} %, at least {100 * MIN_COVERAGE:.0f} %)")
    if coverage < MIN_COVERAGE:
        fail(f"the activity covers {100 * coverage:.1f} % of the pins")
    # Random feedthrough data toggles each bit in half of the cycles, so its
    # mean rate checks the window that OpenSTA took from the file
    rate = feedthrough[0] * DSP_PERIOD if feedthrough[1] else 0.0
    print(f"feedthrough inputs: {feedthrough[1]} pins, {rate:.4f} toggles per cycle")
    if abs(rate - 0.5) > 0.01:
        fail(f"the feedthrough inputs toggle {rate:.4f} times per cycle in the activity, not 0.5")
    for clock, period in (("clk_dsp", DSP_PERIOD), ("cfg_clk", CFG_PERIOD)):
        if clock not in clocks:
            fail(f"no activity at the {clock} tree")
        density, origin = clocks[clock]
        if abs(density * period / 2 - 1) > 0.01:
            fail(f"{clock} toggles at {density:.4g}/s in the activity, not {2 / period:.4g}/s")

    # Figures
    report = json.loads((work / "power.json").read_text())
    idle = {group: group_mw(report, group) for group in ("sequential", "combinational", "clock", "macro", "total")}
    workload = json.loads(arguments.report.read_text())["figures"]["power_mw"]
    # Searches run at the workload's power and the rest of the period idles.
    # The upper figure also counts every cycle of the capture bursts at the
    # workload's power, as if no search overlapped them.
    idle_total = idle["total"]["total"]
    busy = SEARCH_CYCLES / SERVICE_CYCLES
    busy_upper = (SEARCH_CYCLES + BURST_CYCLES) / SERVICE_CYCLES
    average = busy * workload + (1 - busy) * idle_total
    upper = busy_upper * workload + (1 - busy_upper) * idle_total
    figures = dict(idle_mw=idle, workload_mw=workload, busy_fraction=busy, busy_fraction_upper=busy_upper,
                   service_mw=average, service_upper_mw=upper, coverage=coverage, origins=origins,
                   cycles=arguments.cycles, samples=SAMPLES)
    (work / "idle.json").write_text(json.dumps(figures, indent=2))
    for group, values in idle.items():
        print(f"idle {group:14s} internal {values['internal']:8.3f}  switching {values['switching']:8.3f}  "
              f"leakage {values['leakage']:7.4f}  total {values['total']:8.3f} mW")
    print(f"service average (estimate): {busy:.4f} x {workload:.2f} + {1 - busy:.4f} x "
          f"{idle_total:.2f} = {average:.2f} mW, {upper:.2f} mW with the capture bursts as busy")


if __name__ == "__main__":
    main()
