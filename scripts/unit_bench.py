#!/usr/bin/env python3
# ============================================================================
# unit_bench.py
# Sequencer unit testbench on the RTL and its mutants
# ============================================================================

import argparse
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl" / "prd_sequencer.sv"
BENCH = ROOT / "tb" / "prd_sequencer_tb.sv"
MUTANTS = ROOT / "tests" / "cases" / "sequencer_mutants.txt"
OUT = ROOT / "build" / "unit"
TIME_LIMIT = 300


def build_and_run(rtl_file, folder):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    # The bench runs about 67 million cycles, and C++ built with -O2 takes
    # about a third less time for them than Verilator's default.
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "prd_sequencer_tb", "--Mdir", str(folder / "obj"), "-o", "bench",
               "-j", "4", "-CFLAGS", "-O2", str(rtl_file), str(BENCH)]
    build = subprocess.run(command, capture_output=True, text=True)
    (folder / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        return "no verdict", f"build failed, see {folder / 'build.log'}"
    try:
        run = subprocess.run([str(folder / "obj" / "bench")], capture_output=True, text=True,
                             timeout=TIME_LIMIT, cwd=ROOT)
    except subprocess.TimeoutExpired:
        return "no verdict", f"no end within {TIME_LIMIT} s"
    (folder / "run.log").write_text(run.stdout + run.stderr)
    verdicts = [line for line in run.stdout.splitlines() if line.startswith("BENCH ")]
    if verdicts == ["BENCH PASS"] and run.returncode == 0:
        return "pass", verdicts[0]
    failures = [line for line in verdicts if line.startswith("BENCH FAIL")]
    if failures:
        return "fail", failures[0]
    return "no verdict", f"exit {run.returncode} without a verdict, see {folder / 'run.log'}"


# A mutant names each line that it changes and the text that the line must
# hold, so that an edit of the RTL stops the check instead of moving it.
def read_mutants(path):
    mutants = {}
    for number, text in enumerate(path.read_text().splitlines(), 1):
        if not text.strip() or text.startswith("#"):
            continue
        fields = [field.strip() for field in text.split("|")]
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise ValueError(f"{path.name} line {number} is not 'mutant | line | text | replacement'")
        mutants.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2], fields[3]))
    if not mutants:
        raise ValueError(f"{path.name} lists no mutant")
    return mutants


def mutated_copy(number, changes):
    lines = RTL.read_text().split("\n")
    for line_number, text, replacement in changes:
        if line_number > len(lines) or lines[line_number - 1].strip() != text:
            raise ValueError(f"line {line_number} of {RTL.name} no longer reads '{text}' (mutant {number})")
        lines[line_number - 1] = lines[line_number - 1].replace(text, replacement)
    folder = OUT / f"mutant_{number}"
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / RTL.name
    copy.write_text("\n".join(lines))
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutants", type=Path, default=MUTANTS)
    options = parser.parse_args()

    try:
        jobs = [("RTL", RTL, OUT / "rtl", "pass")]
        for number, changes in read_mutants(options.mutants).items():
            copy = mutated_copy(number, changes)
            where = ", ".join(str(change[0]) for change in changes)
            jobs.append((f"mutant {number} (line {where})", copy, OUT / f"mutant_{number}" / "run", "fail"))
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    with ThreadPoolExecutor(max_workers=len(jobs)) as pool:
        results = list(pool.map(lambda job: build_and_run(job[1], job[2]), jobs))

    failed = 0
    for (name, _, _, expected), (verdict, line) in zip(jobs, results):
        good = verdict == expected
        failed += not good
        if expected == "pass":
            outcome = "passes" if good else "does not pass"
        else:
            outcome = "is caught" if good else "is not caught"
        print(f"{'PASS' if good else 'FAIL'}  {name} {outcome}: {line}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
