#!/usr/bin/env python3
# ============================================================================
# repair_bench.py
# Benches of the register crossing and LATENCY repair, on the RTL, on the
# RTL before the repair and on mutants of the repair
# ============================================================================
#
# tb/prd_crossing_tb.sv drives vence_prd through its ports with clk_dsp
# resets at every point of a register access, and tb/prd_latency_tb.sv drives
# prd_sequencer through its ports with latencies around and beyond 2^24
# edges. Both expect what the specification gives, not what the RTL does.
#
# The check fails unless
# - every run passes on rtl/,
# - with --reference COMMIT, the RTL of that commit (the one before the
#   repair) fails each bench in at least one run, and
# - each mutant of tests/cases/repair_mutants.txt fails a run of the bench
#   of its file.

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import threading
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = ROOT / "design.json"
MUTANTS = ROOT / "tests" / "cases" / "repair_mutants.txt"
OUT = ROOT / "build" / "repair"

CROSSING_BENCH = ROOT / "tb" / "prd_crossing_tb.sv"
LATENCY_BENCH = ROOT / "tb" / "prd_latency_tb.sv"
SEQUENCER = "rtl/prd_sequencer.sv"

# Cheapest first, so that a mutant is caught early. Run lengths in edges:
# 2^24 for sat_exact, held and wrap_phase_0 to 6, 2^25 for long_exact,
# sat_exact_late, sat_over and sat_double, 3 x 2^24 and more for wrap_sweep
# and sat_triple.
LATENCY_CASES = (["sat_exact", "held"] + [f"wrap_phase_{k}" for k in range(7)] +
                 ["long_exact", "sat_exact_late", "sat_over", "sat_double", "wrap_sweep", "sat_triple"])
CROSSING_SEEDS = [1, 2, 3, 4]

BUILD_LIMIT = 900
RUN_LIMIT = 900


class Failure(Exception):
    pass


def design_files():
    return json.loads(DESIGN.read_text())["files"]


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


# ----------------------------------------------------------------------------
# Sources of one variant
# ----------------------------------------------------------------------------

def copy_sources(folder, commit=None):
    """Writes the design files of rtl/ or of a commit into folder/src."""
    source = folder / "src"
    if source.exists():
        shutil.rmtree(source)
    for name in design_files():
        target = source / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if commit is None:
            shutil.copyfile(ROOT / name, target)
        else:
            result = subprocess.run(["git", "-C", str(ROOT), "show", f"{commit}:{name}"],
                                    capture_output=True)
            if result.returncode != 0:
                raise Failure(f"{name} not found at {commit}")
            target.write_bytes(result.stdout)
    return source


def read_mutants(path):
    mutants = {}
    for number, text in enumerate(path.read_text().splitlines(), 1):
        if not text.strip() or text.lstrip().startswith("#"):
            continue
        fields = [field.strip().replace("\\|", "|") for field in re.split(r"(?<!\\)\|", text)]
        if len(fields) != 4 or not fields[0]:
            raise Failure(f"{path.name} line {number} is not 'name | file | text | replacement'")
        mutants.setdefault(fields[0], []).append(tuple(fields[1:]))
    if not mutants:
        raise Failure(f"{path.name} lists no mutant")
    return mutants


def apply_mutant(source, name, changes):
    for file_name, text, replacement in changes:
        path = source / file_name
        content = path.read_text()
        if content.count(text) != 1:
            raise Failure(f"mutant {name}: {file_name} holds '{text}' {content.count(text)} times, not once")
        path.write_text(content.replace(text, replacement))


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

def build(folder, top, files, threads):
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               "--timescale", "1ns/1ps", "--top-module", top, "--Mdir", str(folder / "obj"), "-o", "bench",
               "-j", str(threads), "--build-jobs", str(threads)] + [str(path) for path in files]
    folder.mkdir(parents=True, exist_ok=True)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=BUILD_LIMIT)
    except subprocess.TimeoutExpired:
        raise Failure(f"Verilator ran past {BUILD_LIMIT} s for {folder}")
    except FileNotFoundError:
        raise Failure("verilator is not installed")
    (folder / "build.log").write_text(result.stdout + result.stderr)
    binary = folder / "obj" / "bench"
    if result.returncode != 0 or not binary.is_file():
        errors = [line for line in result.stderr.splitlines() if line.startswith("%Error")]
        raise Failure(f"build failed ({errors[0] if errors else 'exit ' + str(result.returncode)}), "
                      f"log in {folder / 'build.log'}")
    return binary


def build_benches(folder, source, threads, which):
    binaries = {}
    if "crossing" in which:
        files = kit_models() + [source / name for name in design_files()] + [CROSSING_BENCH]
        binaries["crossing"] = build(folder / "crossing", "prd_crossing_tb", files, threads)
    if "latency" in which:
        binaries["latency"] = build(folder / "latency", "prd_latency_tb",
                                    [source / SEQUENCER, LATENCY_BENCH], threads)
    return binaries


def run(binary, plusarg, log):
    try:
        result = subprocess.run([str(binary), plusarg], capture_output=True, text=True,
                                timeout=RUN_LIMIT, cwd=binary.parent.parent)
    except subprocess.TimeoutExpired:
        return "no verdict", f"no end within {RUN_LIMIT} s"
    log.write_text(result.stdout + result.stderr)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith("BENCH ")]
    summary = [line for line in result.stdout.splitlines()
               if line.startswith(("TRIALS", "ACK", "LATENCY"))]
    if verdicts == ["BENCH PASS"] and result.returncode == 0:
        return "pass", "; ".join(summary)
    if verdicts and verdicts[0].startswith("BENCH FAIL"):
        first = next((line for line in result.stdout.splitlines() if line.startswith("ERROR")), "")
        return "fail", f"{verdicts[0]}; {first}"
    return "no verdict", f"exit {result.returncode} without a verdict, see {log}"


def jobs_of(binaries):
    jobs = []
    if "crossing" in binaries:
        jobs += [("crossing", f"+seed={seed}") for seed in CROSSING_SEEDS]
    if "latency" in binaries:
        jobs += [("latency", f"+case={case}") for case in LATENCY_CASES]
    return jobs


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threads", type=int, default=4, help="Verilator jobs and parallel runs")
    parser.add_argument("--reference", metavar="COMMIT",
                        help="RTL before the repair, which each bench must fail")
    parser.add_argument("--mutants", type=Path, nargs="?", const=MUTANTS,
                        help="run the mutants of the repair (default list without a file)")
    parser.add_argument("--only", choices=["crossing", "latency"], help="one bench only")
    options = parser.parse_args()
    which = {options.only} if options.only else {"crossing", "latency"}
    print_lock = threading.Lock()
    failed = 0

    def report(good, text):
        nonlocal failed
        failed += not good
        with print_lock:
            print(f"{'PASS' if good else 'FAIL'}  {text}", flush=True)

    try:
        OUT.mkdir(parents=True, exist_ok=True)
        variants = [("rtl", OUT / "rtl", copy_sources(OUT / "rtl"), None)]
        if options.reference:
            folder = OUT / "reference"
            variants.append(("reference", folder, copy_sources(folder, options.reference), None))
        if options.mutants:
            for name, changes in read_mutants(options.mutants).items():
                files = {change[0] for change in changes}
                bench = {"crossing"} if files == {"rtl/prd_reg_port.sv"} else \
                        {"latency"} if files == {SEQUENCER} else {"crossing", "latency"}
                if not bench & which:
                    continue
                folder = OUT / f"mutant_{name}"
                source = copy_sources(folder)
                apply_mutant(source, name, changes)
                variants.append((f"mutant {name}", folder, source, bench & which))

        built = []
        for name, folder, source, bench in variants:
            built.append((name, build_benches(folder, source, options.threads, bench or which)))
    except (OSError, Failure) as error:
        print(f"FAIL  {error}")
        return 1

    # The RTL and the reference run every job; a mutant runs its jobs one
    # after another and stops at the first that fails.
    def run_all(name, binaries, job):
        bench, plusarg = job
        log = binaries[bench].parent.parent / f"{plusarg.lstrip('+').replace('=', '_')}.log"
        return name, bench, plusarg, run(binaries[bench], plusarg, log)

    def run_mutant(name, binaries):
        for bench, plusarg in jobs_of(binaries):
            log = binaries[bench].parent.parent / f"{plusarg.lstrip('+').replace('=', '_')}.log"
            verdict, line = run(binaries[bench], plusarg, log)
            if verdict == "fail":
                return name, f"{bench} {plusarg}", verdict, line
        return name, "every run", "pass", ""

    with ThreadPoolExecutor(max_workers=options.threads) as pool:
        full = []
        mutant = []
        for name, binaries in built:
            if name.startswith("mutant"):
                mutant.append(pool.submit(run_mutant, name, binaries))
            else:
                full += [pool.submit(run_all, name, binaries, job) for job in jobs_of(binaries)]

        outcomes = {}
        for future in full:
            name, bench, plusarg, (verdict, line) = future.result()
            outcomes.setdefault((name, bench), []).append(verdict)
            if name == "rtl":
                report(verdict == "pass", f"rtl {bench} {plusarg}: {verdict}, {line}")
            else:
                print(f"      {name} {bench} {plusarg}: {verdict}, {line}", flush=True)
        for (name, bench), verdicts in outcomes.items():
            if name == "reference":
                report("fail" in verdicts and "no verdict" not in verdicts,
                       f"reference {options.reference} {bench}: "
                       f"{verdicts.count('fail')} of {len(verdicts)} runs fail")
        for future in mutant:
            name, where, verdict, line = future.result()
            report(verdict == "fail",
                   f"{name} {'is caught by ' + where + ': ' + line if verdict == 'fail' else 'is not caught'}")

    print("REPAIR BENCH " + ("PASS" if not failed else f"FAIL ({failed})"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
