#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan shift simulation through every chain
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

CHAINS       = 17
TAIL_BITS    = 64
BUILD_LIMIT  = 3600
RUN_LIMIT    = 1800
THREADS      = 4
SPARE_PREFIX = "spare_"
TIE_CELLS    = ("sg13g2_tiehi", "sg13g2_tielo")


def fail(message):
    print(f"FAIL scan shift: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------

def read_liberty(path):
    """Pin directions and functions of every cell, and its flip-flop under "ff"."""
    cells = {}
    cell = pin = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = cells.setdefault(match.group(1), {})
            pin = None
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match and cell is not None:
            pin = cell.setdefault(match.group(1), {})
            continue
        # The test_cell group repeats the pins with a plain flop
        if re.match(r"\s*test_cell\s*\(", line):
            pin = None
            cell = {}
            continue
        match = re.match(r"\s*ff\s*\(", line)
        if match and cell is not None:
            pin = cell.setdefault("ff", {})
            continue
        match = re.match(r"\s*(direction|function|clocked_on|next_state|clear|preset)\s*:\s*\"?([^\";]+)\"?\s*;", line)
        if match and pin is not None:
            pin[match.group(1)] = match.group(2).strip()
    if not cells:
        raise ValueError(f"{path} describes no cell")
    return cells


def pass_through(cells, cell_type):
    """Input and output pin and inversion of a buffer or inverter, else None."""
    pins = cells.get(cell_type, {})
    inputs = [p for p, a in pins.items() if a.get("direction") == "input"]
    outputs = [p for p, a in pins.items() if a.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = pins[outputs[0]].get("function", "").replace(" ", "")
    name = inputs[0]
    if function in (name, f"({name})"):
        return name, outputs[0], False
    if function in (f"!{name}", f"!({name})", f"{name}'", f"({name})'"):
        return name, outputs[0], True
    return None


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|1'b[01])"


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path, top):
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{top}\b", text, re.M)
    if start is None:
        raise ValueError(f"{path} holds no module {top}")
    header = text.find(";", start.end()) + 1
    end = text.find("endmodule", header)
    body = text[header:end]

    instances = {}
    aliases = []
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        match = re.match(rf"assign\s+({NAME})\s*=\s*({NAME})\s*$", statement + " ")
        if match:
            aliases.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        match = re.match(rf"(\w+)\s+({NAME})\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"{path}: cannot read '{statement[:80]}'")
        pins = {}
        for pin, net in re.findall(rf"\.(\w+)\s*\(\s*({NAME})?\s*\)", match.group(3)):
            if net:
                pins[pin] = net_name(net)
        instances[net_name(match.group(2))] = (match.group(1), pins)

    # Assigns join two names into one net
    parent = {}

    def root(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    for left, right in aliases:
        parent[root(left)] = root(right)
    for name, (cell_type, pins) in instances.items():
        for pin in pins:
            pins[pin] = root(pins[pin])
    return instances, root


def trace_chains(instances, root, cells):
    """Flops of each chain, from scan_in[i] to scan_out[i], with the inversion parity."""
    loads = {}
    for name, (cell_type, pins) in instances.items():
        for pin, net in pins.items():
            if cells.get(cell_type, {}).get(pin, {}).get("direction") == "input":
                loads.setdefault(net, []).append((name, pin))
    scan_outs = {root(f"scan_out[{i}]"): i for i in range(CHAINS)}

    def successors(net, inverted, depth=0):
        """Scan data pins and scan outputs that a net reaches through buffers and inverters."""
        found = []
        if depth > 64:
            fail(f"buffers and inverters form a loop at {net}")
        if net in scan_outs:
            found.append(("port", scan_outs[net], inverted))
        for name, pin in loads.get(net, []):
            cell_type, pins = instances[name]
            if pin == "SCD":
                found.append(("flop", name, inverted))
                continue
            through = pass_through(cells, cell_type)
            if through and through[1] in pins:
                found.extend(successors(pins[through[1]], inverted ^ through[2], depth + 1))
        return found

    chains = []
    for index in range(CHAINS):
        flops = []
        seen = set()
        net = root(f"scan_in[{index}]")
        inverted = False
        while True:
            found = successors(net, inverted)
            if len(found) != 1:
                fail(f"chain {index} forks or breaks after {len(flops)} flops "
                     f"(net {net} reaches {[f[:2] for f in found]})")
            kind, target, inverted = found[0]
            if kind == "port":
                if target != index:
                    fail(f"chain {index} ends on scan_out[{target}]")
                break
            if target in seen:
                fail(f"chain {index} loops at {target}")
            seen.add(target)
            flops.append(target)
            cell_type, pins = instances[target]
            output = next((p for p in ("Q", "Q_N") if p in pins), None)
            if output is None:
                fail(f"chain {index} flop {target} drives nothing")
            inverted ^= output == "Q_N"
            net = pins[output]
        chains.append((flops, inverted))
    return chains


def rename_clashes(path, instances, copy):
    """Write a copy in which no instance shares its name with a net, and count the renames."""
    text = Path(path).read_text()
    nets = set(re.findall(rf"^\s*wire\s+(?:\[[^]]*\]\s*)?({NAME})\s*;", text, re.M))
    nets = {net_name(n) for n in nets} | {n for _, pins in instances.values() for n in pins.values()}
    clashes = sorted(set(instances) & nets)
    for name in clashes:
        cell_type = instances[name][0]
        text, count = re.subn(rf"^(\s*{cell_type}\s+\\?{re.escape(name)})(\s*\()", r"\g<1>_cell\g<2>", text, flags=re.M)
        if count != 1:
            fail(f"cannot rename instance {name}")
    Path(copy).write_text(text)
    return clashes


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def run(command, limit, log):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=limit)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {limit} s, log in {log}")
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{command[0]} stopped with exit code {result.returncode}, log in {log}")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--top", default="vence_prd")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    for variable in ("PDK_ROOT", "FLOW_HOME"):
        if variable not in os.environ:
            fail(f"{variable} is not set")
    netlist = Path(arguments.netlist)
    if not netlist.is_file():
        fail(f"netlist {netlist} is missing")
    liberty = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    sram_models = [sram / "RM_IHPSG13_1P_512x64_c2_bm_bist.v", sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    testbench = Path(__file__).with_suffix(".sv")
    for path in [liberty, testbench] + sram_models:
        if not path.is_file():
            fail(f"{path} is missing")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # Chains
    try:
        cells = read_liberty(liberty)
        instances, root = read_netlist(netlist, arguments.top)
    except (OSError, ValueError) as error:
        fail(str(error))
    chains = trace_chains(instances, root, cells)
    flops = {name for name, (cell_type, _) in instances.items() if "SCD" in cells.get(cell_type, {})}
    chained = {flop for chain, _ in chains for flop in chain}
    print(f"{len(instances)} instances, {len(flops)} scan flops, {len(chained)} on {CHAINS} chains")

    # Spare flops
    # The spare groups' flops stay outside the chains for metal-only changes,
    # with their scan data and clock pins on tie cells. Every other scan
    # flop must be on a chain.
    tie_nets = {pins[pin] for cell_type, pins in instances.values() if cell_type in TIE_CELLS for pin in pins}
    spares = {name for name in flops if name.startswith(SPARE_PREFIX)
              and all(instances[name][1].get(pin) in tie_nets for pin in ("SCD", "CLK"))}
    print(f"NOTE {len(spares)} spare flops outside the chains, kept for metal-only changes")
    if chained & spares:
        fail(f"spare flops on a chain: {sorted(chained & spares)[:3]}")
    unchained = sorted(flops - chained - spares)
    if unchained:
        fail(f"{len(unchained)} scan flops on no chain: {unchained[:3]}")

    # Stimulus
    cycles = max(len(f) for f, _ in chains) + TAIL_BITS
    generator = random.Random(arguments.seed)
    stimulus = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    stimulus_file = work / "stimulus.hex"
    response_file = work / "response.hex"
    stimulus_file.write_text("".join(f"{word:05x}\n" for word in stimulus))
    response_file.unlink(missing_ok=True)

    # An instance that shares its name with a net is illegal Verilog, which
    # Verilator rejects. The copy for simulation renames such instances.
    clashes = rename_clashes(netlist, instances, work / "netlist.v")
    if clashes:
        print(f"NOTE {len(clashes)} instances share their name with a net and are renamed for simulation "
              f"({', '.join(clashes[:3])})")

    # Cell models from the kit's Liberty, and the build
    models = work / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"],
        BUILD_LIMIT, work / "models.log")
    binary = work / "obj" / "scan_shift"
    run(["verilator", "--binary", "--timing", "-j", str(THREADS), "--build-jobs", str(THREADS),
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
         "--x-assign", "unique", "--x-initial", "unique",
         "--top-module", "scan_shift_tb", "--Mdir", str(work / "obj"), "-o", "scan_shift",
         str(testbench), str(models), str(work / "netlist.v")] + [str(p) for p in sram_models],
        BUILD_LIMIT, work / "build.log")
    run([str(binary), f"+cycles={cycles}", f"+stimulus={stimulus_file}", f"+response={response_file}",
         f"+verilator+seed+{arguments.seed}", "+verilator+rand+reset+2"],
        RUN_LIMIT, work / "run.log")
    if not response_file.is_file():
        fail(f"the simulation wrote no {response_file}")
    try:
        response = [int(line, 16) for line in response_file.read_text().split()]
    except ValueError:
        fail(f"{response_file} is not hexadecimal")
    if len(response) != cycles:
        fail(f"{len(response)} of {cycles} cycles simulated")

    # Chains against the pattern
    # Bit k enters at the shifting edge k + 1 and is seen after the edge
    # k + length, in sample k + length - 1. The first offset at which the
    # whole tail matches is the measured length.
    failures = 0
    for index, (flops, inverted) in enumerate(chains):
        sent = [(word >> index) & 1 for word in stimulus]
        seen = [((word >> index) & 1) ^ inverted for word in response]
        measured = next((length for length in range(1, cycles - TAIL_BITS + 2)
                         if all(seen[k + length - 1] == sent[k] for k in range(cycles - length + 1))), None)
        ok = measured == len(flops)
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} chain {index}: {len(flops)} flops traced, "
              f"pattern after {measured if measured else 'no'} shifts{', inverted' if inverted else ''}")

    print(f"{CHAINS - failures} chains passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
