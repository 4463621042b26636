#!/usr/bin/env python3
# ============================================================================
# gate_bench.py
# Clock gate testbench on the RTL and its mutants
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "vence_prd_gate_tb.sv"
MUTANTS = ROOT / "tests" / "cases" / "gate_mutants.txt"
OUT = ROOT / "build" / "gatebench"
TOP = "vence_prd_gate_tb"
THREADS = 4
BUILD_LIMIT = 900
RUN_LIMIT = 120

# Every run starts from random register state. The rotating CORDIC's stage
# enables show only there: with the enable stuck, a stage reloads the value
# that it already holds once the pipeline has run. The held workload keeps
# rep_ready low long enough for a search to end while the refinement holds
# the previous list.
RUNS = [
    "+test=workload +verilator+rand+reset+2 +verilator+seed+1",
    "+test=held_report +verilator+rand+reset+2 +verilator+seed+2",
    "+test=workload +hold_cycles=260000 +verilator+rand+reset+2 +verilator+seed+5",
    "+test=power_up +deposit +verilator+rand+reset+2 +verilator+seed+3",
    "+test=power_up +verilator+rand+reset+2 +verilator+seed+4",
]
MAX_CYCLES = 800000


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

def kit_models():
    if "PDK_ROOT" not in os.environ:
        raise Failure("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    models = [kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
              kit / "sg13g2_stdcell/verilog/sg13g2_udp.v",
              kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
              kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    missing = [str(path) for path in models if not path.is_file()]
    if missing:
        raise Failure(f"missing kit models {', '.join(missing)}")
    return models


def design_files():
    return json.loads((ROOT / "design.json").read_text())["files"]


# A mutant names each file and line that it changes and the text that the
# line must hold, so that an edit of the RTL stops the check instead of
# moving it. Fields are split at ' | ', since the RTL text holds '||'.
# Mutants that no run catches, each with the reason, listed as misses
SURVIVORS = {}


def read_mutants(path):
    mutants = {}
    for number, text in enumerate(path.read_text().splitlines(), 1):
        if not text.strip() or text.startswith("#"):
            continue
        fields = [field.strip() for field in text.split(" | ")]
        if fields[0] == "survivor":
            if len(fields) != 3 or not fields[1].isdigit() or not fields[2]:
                raise Failure(f"{path.name} line {number} is not 'survivor | mutant | reason'")
            SURVIVORS[int(fields[1])] = fields[2]
            continue
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise Failure(f"{path.name} line {number} is not 'mutant | file | line | text | replacement'")
        mutants.setdefault(int(fields[0]), []).append((fields[1], int(fields[2]), fields[3], fields[4]))
    if not mutants:
        raise Failure(f"{path.name} lists no mutant")
    unknown = sorted(set(SURVIVORS) - set(mutants))
    if unknown:
        raise Failure(f"{path.name} lists survivors that are no mutant: {unknown}")
    return mutants


def mutated_sources(number, changes):
    folder = OUT / f"mutant_{number}"
    if folder.exists():
        shutil.rmtree(folder)
    texts = {name: (ROOT / name).read_text().split("\n") for name in design_files()}
    for name, line_number, text, replacement in changes:
        if name not in texts:
            raise Failure(f"mutant {number} names {name}, which design.json does not list")
        lines = texts[name]
        if line_number > len(lines) or lines[line_number - 1].strip() != text:
            raise Failure(f"line {line_number} of {name} no longer reads '{text}' (mutant {number})")
        lines[line_number - 1] = lines[line_number - 1].replace(text, replacement)
    sources = []
    for name, lines in texts.items():
        copy = folder / name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text("\n".join(lines))
        sources.append(copy)
    return sources


# ----------------------------------------------------------------------------
# Structure of the RTL
# ----------------------------------------------------------------------------

def gate_instances():
    instances = []
    for name in design_files():
        text = (ROOT / name).read_text()
        for match in re.finditer(r"^\s*prd_clock_gate\s+(\w+)\s*\(", text, re.MULTILINE):
            instances.append((name, match.group(1)))
    return instances


# The sequencer's counters define INTERVAL and LATENCY in cycles, so no gate
# may stop its clock.
def sequencer_structure():
    problems = []
    text = re.sub(r"//[^\n]*", "", (ROOT / "rtl" / "prd_sequencer.sv").read_text())
    if re.search(r"\bprd_clock_gate\b|\bsg13g2_\w*gcp\w*\b", text):
        problems.append("rtl/prd_sequencer.sv instantiates a clock gate")
    blocks = re.findall(r"always_ff\s*@\s*\(([^)]*)\)", text)
    if not blocks:
        problems.append("rtl/prd_sequencer.sv holds no always_ff block")
    for events in blocks:
        clocks = re.findall(r"posedge\s+(\w+)", events)
        if clocks != ["clk"]:
            problems.append(f"rtl/prd_sequencer.sv has an always_ff on '{events.strip()}', not on posedge clk")
    top = re.sub(r"//[^\n]*", "", (ROOT / "rtl" / "vence_prd.sv").read_text())
    match = re.search(r"prd_sequencer\s+u_sequencer\s*\((.*?)\);", top, re.DOTALL)
    if not match:
        problems.append("u_sequencer not found in rtl/vence_prd.sv")
    elif not re.search(r"\.clk\s*\(\s*clk_dsp\s*\)", match.group(1)):
        problems.append("u_sequencer's clk is not the clk_dsp port")
    return problems


# ----------------------------------------------------------------------------
# Build and runs
# ----------------------------------------------------------------------------

def build(folder, sources, jobs):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               "--timescale", "1ns/1ps", "--top-module", TOP, "--Mdir", str(folder / "obj"), "-o", "bench",
               "-j", str(jobs), "--build-jobs", str(jobs)]
    command += [str(path) for path in kit_models() + sources] + [str(BENCH)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=BUILD_LIMIT)
    except subprocess.TimeoutExpired:
        return None, f"Verilator ran past {BUILD_LIMIT} s"
    except FileNotFoundError:
        return None, "verilator is not installed"
    (folder / "build.log").write_text(result.stdout + result.stderr)
    binary = folder / "obj" / "bench"
    if result.returncode != 0 or not binary.is_file():
        errors = [line for line in result.stderr.splitlines() if line.startswith("%Error")]
        return None, f"build failed ({errors[0] if errors else 'exit ' + str(result.returncode)})"
    return binary, ""


def simulate(binary, plusargs, log):
    try:
        run = subprocess.run([str(binary)] + plusargs.split() + [f"+max_cycles={MAX_CYCLES}"],
                             capture_output=True, text=True, timeout=RUN_LIMIT, cwd=ROOT)
    except subprocess.TimeoutExpired:
        return "fail", f"no end within {RUN_LIMIT} s", []
    output = run.stdout + run.stderr
    log.write_text(output)
    lines = output.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    checks = [line for line in lines if line.startswith("CHECK FAIL")]
    errors = [line for line in lines if line.startswith("%Error") or "Assertion failed" in line]
    if verdicts and verdicts[-1] == "BENCH PASS" and run.returncode == 0 and not errors \
            and not any(v.startswith("BENCH FAIL") for v in verdicts):
        return "pass", verdicts[-1], lines
    failures = [v for v in verdicts if v.startswith("BENCH FAIL")]
    if failures:
        return "fail", failures[0], lines
    if errors:
        return "fail", f"simulator error: {errors[0]}", lines
    return "no verdict", f"exit {run.returncode} without a verdict, see {log}", lines


def run_design(name, sources, folder, jobs):
    binary, message = build(folder, sources, jobs)
    if binary is None:
        return [("build", "no verdict", message, [])]
    results = []
    for plusargs in RUNS:
        label = ",".join(argument.lstrip("+") for argument in plusargs.split() if not argument.startswith("+verilator"))
        verdict, line, lines = simulate(binary, plusargs, folder / f"{label.replace('=', '_')}.log")
        results.append((label, verdict, line, lines))
    return results


def missed_checks(results):
    names = []
    for _, _, _, lines in results:
        for line in lines:
            match = re.match(r"CHECK FAIL (\w+)", line)
            if match and match.group(1) not in names:
                names.append(match.group(1))
    return names


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutants", type=Path, default=MUTANTS)
    parser.add_argument("--rtl-only", action="store_true", help="skip the mutants")
    options = parser.parse_args()

    failed = 0
    try:
        rtl_sources = [ROOT / name for name in design_files()]
        mutants = {} if options.rtl_only else read_mutants(options.mutants)
        mutant_jobs = [(f"mutant {number} ({', '.join(f'{c[0]}:{c[1]}' for c in changes)})",
                        mutated_sources(number, changes), OUT / f"mutant_{number}" / "run")
                       for number, changes in mutants.items()]
        kit_models()
    except (OSError, Failure) as error:
        print(f"FAIL  {error}")
        return 1

    # Structure
    for problem in sequencer_structure():
        print(f"FAIL  sequencer clock: {problem}")
        failed += 1
    if not failed:
        print("PASS  sequencer clock: every always_ff of prd_sequencer is on clk, which is clk_dsp, with no gate")

    # Current RTL
    results = run_design("RTL", rtl_sources, OUT / "rtl", THREADS)
    for label, verdict, line, _ in results:
        good = verdict == "pass"
        failed += not good
        print(f"{'PASS' if good else 'FAIL'}  RTL run {label}: {line}")
    for _, _, _, lines in results:
        for line in lines:
            if line.startswith("FRACTION") or line.startswith("RUN "):
                print(f"      {line}")

    # Every gate of the RTL is opened by the test enable in the runs.
    tested = set()
    for _, _, _, lines in results:
        for line in lines:
            match = re.match(r"TEST ENABLE (\S+) passed (\d+) of (\d+) edges", line)
            if match and match.group(2) == match.group(3):
                tested.add(re.sub(r"\[\d+\]", "", match.group(1).split(".")[-1]))
    instances = gate_instances()
    untested = [f"{name}:{instance}" for name, instance in instances if instance not in tested]
    if untested or not instances:
        print(f"FAIL  test enable: gates not shown open in test mode: {', '.join(untested) or 'no gate found'}")
        failed += 1
    else:
        print(f"PASS  test enable: all {len(instances)} prd_clock_gate instances of the RTL (a generate loop "
              f"counted once) pass every clk_dsp edge with scan_en high")

    # Mutants
    # Each build takes one thread, so that at most four run at once.
    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        outcomes = list(pool.map(lambda job: run_design(job[0], job[1], job[2], 1), mutant_jobs))
    survivors = []
    for (number, (name, _, _)), results in zip(zip(mutants, mutant_jobs), outcomes):
        caught = [label for label, verdict, _, _ in results if verdict == "fail"]
        broken = [line for label, verdict, line, _ in results if verdict == "no verdict"]
        if broken:
            print(f"FAIL  {name} has no verdict: {broken[0]}")
            failed += 1
        elif caught and number in SURVIVORS:
            print(f"FAIL  {name} is listed as a survivor but is caught by {', '.join(caught)}")
            failed += 1
        elif caught:
            print(f"PASS  {name} is caught by {', '.join(caught)}: {', '.join(missed_checks(results)) or 'report or watchdog'}")
        elif number in SURVIVORS:
            print(f"MISS  {name} survives, listed: {SURVIVORS[number]}")
            survivors.append(name)
        else:
            print(f"FAIL  {name} is not caught")
            survivors.append(name)
            failed += 1
    if mutants:
        print(f"{len(mutants) - len(survivors)} of {len(mutants)} mutants caught"
              + (f", survivors: {'; '.join(survivors)}" if survivors else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
