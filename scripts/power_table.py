#!/usr/bin/env python3
# ============================================================================
# power_table.py
# Power by unit, class, clock level and gate
# ============================================================================

import argparse
import collections
import json
import os
import re
import statistics
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import pass_through, read_liberty, read_netlist  # noqa: E402

PERIOD      = 8.695
UNCERTAINTY = 0.261
TIMING_LIMIT = 3600
CLOCK_PORTS = ("clk_dsp", "cfg_clk")
UNITS = ("u_ingress", "u_buffer", "u_correlator", "u_refine", "u_select", "u_control",
         "u_sequencer", "u_report_queue", "u_reg_port", "u_ft_west", "u_ft_east")

# Registers that section 10.3 of the plan leaves as they are
KEPT = [
    (r"^u_buffer/g_bank\[\d+\]\.u_bank/address_q", "SRAM bank address"),
    (r"^u_buffer/write_data_q",                    "SRAM bank write data"),
    (r"^u_buffer/g_bank\[\d+\]\.u_bank/(enable_q|write_q)", "SRAM bank enable and write"),
    (r"^u_buffer/g_bank\[\d+\]\.u_bank/read_data", "SRAM read data"),
    (r"^u_ft_(west|east)/",                        "feedthrough"),
    (r"^u_reset_",                                 "reset synchronizer"),
    (r"^u_sequencer/",                             "sequencer"),
    (r"^u_reg_port/",                              "register port crossing"),
]


def fail(message):
    print(f"FAIL power table: {message}")
    sys.exit(1)


def unit_of(name):
    parts = name.split("/")
    return parts[0] if len(parts) > 1 else "top"


def stem_of(name):
    """Register name without bit indices or the synthesis suffix."""
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def kept_reason(name):
    for pattern, reason in KEPT:
        if re.search(pattern, name):
            return reason
    return ""


def milliwatts(watts):
    return 1e3 * watts


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} has an unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            rows[fields[0]] = (fields[1], *map(float, fields[2:6]))
    return rows


def read_activity(path):
    """Density (transitions per second) and duty of each pin, keyed as inst.pin with dots."""
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    values = {}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.rstrip("\n"))
            if match:
                values[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not values:
        fail(f"{path} holds no pin activity")
    return values


def pin_key(instance, pin):
    return f"{instance}.{pin}".replace("/", ".")


def read_timing(path):
    table = {}
    with open(path) as handle:
        handle.readline()
        for line in handle:
            instance, pin, slack, arrival, setup = line.rstrip("\n").split("\t")
            value = lambda text: None if text == "-" else float(text)
            table[(instance.replace("\\", ""), pin)] = (value(slack), value(arrival), value(setup))
    if not table:
        fail(f"{path} is empty")
    return table


def run_timing(arguments, work):
    table = work / "timing.tsv"
    environment = dict(os.environ, POWER_ODB=str(arguments.odb), POWER_SPEF=str(arguments.spef),
                       POWER_SDC=str(arguments.sdc), POWER_TIMING=str(table))
    table.unlink(missing_ok=True)
    log = work / "timing.log"
    try:
        with open(log, "w") as output:
            result = subprocess.run(["openroad", "-threads", str(arguments.threads), "-no_init", "-no_splash",
                                     "-exit", str(Path(__file__).with_suffix(".tcl"))],
                                    stdout=output, stderr=subprocess.STDOUT, env=environment, timeout=TIMING_LIMIT)
    except subprocess.TimeoutExpired:
        fail(f"openroad ran past {TIMING_LIMIT} s, log in {log}")
    except FileNotFoundError:
        fail("openroad is not installed")
    # OpenROAD returns 0 after a failed command, so the table decides
    if result.returncode != 0 or not table.is_file() or "Error" in log.read_text():
        fail(f"the slow-corner timing run failed, log in {log}")
    return table


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

def trace_clocks(instances, root, cells):
    """Clock network cells and sinks, each with its domain, nearest gate and driver."""
    loads = collections.defaultdict(list)
    for name, (cell_type, pins) in instances.items():
        for pin, net in pins.items():
            if cells.get(cell_type, {}).get(pin, {}).get("direction") == "input" \
                    or (cell_type not in cells and pin == "A_CLK"):
                loads[net].append((name, pin))

    network = {}
    sinks = {}
    stack = [(root(port), port, None, "port", None) for port in CLOCK_PORTS]
    while stack:
        net, domain, gate, driver, tree = stack.pop()
        for name, pin in loads.get(net, []):
            cell_type, pins = instances[name]
            if name in network:
                continue
            tree = tree if driver != "port" else name
            if "GCLK" in pins and pin == "CLK":
                network[name] = dict(kind="gate", domain=domain, gate=gate, driver=driver, net=net, tree=tree)
                stack.append((pins["GCLK"], domain, name, name, tree))
                continue
            if "GCLK" not in pins and pin in ("CLK", "A_CLK"):
                sinks[name] = dict(kind="sram" if pin == "A_CLK" else "register", domain=domain,
                                   gate=gate, driver=driver, net=net, tree=tree)
                continue
            if not any(a.get("direction") == "output" for a in cells.get(cell_type, {}).values()
                       if isinstance(a, dict)):
                continue
            through = pass_through(cells, cell_type)
            if through and pin == through[0]:
                output = pins.get(through[1])
                network[name] = dict(kind="buffer" if output else "load", domain=domain, gate=gate,
                                     driver=driver, net=net, tree=tree)
                if output:
                    stack.append((output, domain, gate, name, tree))
                continue
            fail(f"clock net {net} reaches {name}/{pin} ({cell_type}), which is neither a tree cell nor a sink")
    return network, sinks, loads


def clock_levels(network, sinks):
    """Level of each clock network cell."""
    driven = collections.defaultdict(list)
    for name, entry in list(network.items()) + list(sinks.items()):
        driven[entry["driver"]].append(name)

    # Root: each tree from the port to its first cell with more than one
    # load, that cell included
    root = set()
    for start in driven["port"]:
        name = start
        while name in network and not name.startswith("sram_clock_"):
            root.add(name)
            if len(driven[name]) != 1:
                break
            name = driven[name][0]

    levels = {}
    for name, entry in network.items():
        if name in root:
            level = "root"
        elif name.startswith("sram_clock_"):
            level = "SRAM branch"
        elif entry["kind"] == "gate":
            level = "clock gates"
        elif entry["kind"] == "load":
            level = "dummy loads"
        elif name.startswith("delaybuf_"):
            level = "delay buffers"
        elif any(child in sinks or network[child]["kind"] == "gate" for child in driven[name]):
            level = "leaf buffers" if entry["gate"] is None else "gated leaf buffers"
        else:
            level = "branch buffers" if entry["gate"] is None else "gated branch buffers"
        levels[name] = level
    return levels, driven


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(title, header, rows, formats):
    """A reStructuredText simple table."""
    text_rows = [[format_cell(value, fmt) for value, fmt in zip(row, formats)] for row in rows]
    widths = [max(len(str(h)), *(len(r[i]) for r in text_rows)) if text_rows else len(str(h))
              for i, h in enumerate(header)]
    rule = "  ".join("=" * w for w in widths)
    lines = [title, "", rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in text_rows:
        lines.append("  ".join(cell.rjust(w) if fmt != "s" else cell.ljust(w)
                               for cell, w, fmt in zip(row, widths, formats)).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def format_cell(value, fmt):
    if value is None or value == "":
        return "-"
    if fmt == "s":
        return str(value)
    if fmt == "d":
        return f"{value:,d}"
    return format(value, fmt)


def main():
    parser = argparse.ArgumentParser(description="Power by unit, class, clock level and clock gate.")
    parser.add_argument("odb", type=Path, nargs="?", default=Path("build/eco/flow/8_eco.odb"))
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff/eco"),
                        help="sign-off output folder with power/, activity/, parasitics/ and report.json")
    parser.add_argument("--sdc", type=Path, default=Path("flow/sdc/func.sdc"))
    parser.add_argument("--work", type=Path, default=Path("build/power12/table"))
    parser.add_argument("--timing", type=Path, help="reuse a timing table of an earlier run")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--top", default="vence_prd")
    arguments = parser.parse_args()

    arguments.netlist = arguments.netlist or arguments.odb.with_suffix(".v")
    arguments.spef = arguments.signoff / "parasitics/slow_1p08V_125C.spef"
    power_table = arguments.signoff / "power/instances.tsv"
    activity_file = arguments.signoff / "activity/activity.tcl"
    report_file = arguments.signoff / "report.json"
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    liberty = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    for path in (arguments.odb, arguments.netlist, arguments.spef, power_table, activity_file,
                 report_file, arguments.sdc, liberty):
        if not path.is_file():
            fail(f"{path} is missing")
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)

    # Inputs
    timing_file = arguments.timing or run_timing(arguments, work)
    timing = read_timing(timing_file)
    power = read_instances(power_table)
    activity = read_activity(activity_file)
    figures = json.loads(report_file.read_text())["figures"]
    try:
        cells = read_liberty(liberty)
        netlist, root = read_netlist(arguments.netlist, arguments.top)
    except (OSError, ValueError) as error:
        fail(str(error))
    missing = [name for name in netlist if name not in power and not netlist[name][0].startswith("sg13g2_fill")]
    if missing:
        fail(f"{len(missing)} netlist instances have no power row ({', '.join(missing[:3])})")

    network, sinks, _ = trace_clocks(netlist, root, cells)
    levels, driven = clock_levels(network, sinks)
    registers = {name for name, entry in sinks.items() if entry["kind"] == "register"}
    srams = {name for name, entry in sinks.items() if entry["kind"] == "sram"}
    source_density = activity.get("clk_dsp", (None,))[0]
    if not source_density:
        fail("the activity table has no clk_dsp entry")
    frequency = source_density / 2
    print(f"clock network: {len(network)} cells, {len(registers)} registers, {len(srams)} SRAMs, "
          f"clk_dsp {frequency / 1e6:.2f} MHz in the activity")

    def density(instance, pin):
        key = pin_key(instance, pin)
        if key not in activity:
            fail(f"no activity for {instance}/{pin}")
        return activity[key][0]

    out = []
    summary = {}

    # ------------------------------------------------------------------
    # 1 Units and classes
    # ------------------------------------------------------------------
    totals = [0.0, 0.0, 0.0, 0.0]
    classes = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    units = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    sequential_types = {t for t, pins in cells.items() if "ff" in pins}
    for name, (cell_type, internal, switching, leakage, total) in power.items():
        if cell_type.startswith("RM_"):
            group, unit = "macro", "SRAM macros"
        elif name in network:
            group, unit = "clock", "clock tree"
        elif cell_type in sequential_types:
            group, unit = "sequential", unit_of(name)
        else:
            group, unit = "combinational", unit_of(name)
        if unit not in UNITS and unit not in ("SRAM macros", "clock tree"):
            unit = "top level" if unit == "top" else unit_of(name)
        for target in (classes[group], units[unit]):
            for index, value in enumerate((internal, switching, leakage, total)):
                target[index] += value
            target[4] += 0 if cell_type.startswith("sg13g2_fill") else 1
        for index, value in enumerate((internal, switching, leakage, total)):
            totals[index] += value

    unit_order = list(UNITS) + sorted(u for u in units if u not in UNITS and u not in ("SRAM macros", "clock tree")) \
        + ["clock tree", "SRAM macros"]
    rows = [(unit, units[unit][4], *map(milliwatts, units[unit][:4])) for unit in unit_order if unit in units]
    rows.append(("total", sum(u[4] for u in units.values()), *map(milliwatts, totals)))
    out.append(table("Power by unit (mW)", ["Unit", "Cells", "Internal", "Switching", "Leakage", "Total"], rows,
                     ["s", "d", ".3f", ".3f", ".4f", ".3f"]))
    summary["total_mw"] = milliwatts(totals[3])
    summary["signoff_mw"] = figures["power_mw"]

    # Units by class, with each gate's tree and the gates charged to the
    # gate's unit and the ungated tree apart
    by_class = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, (cell_type, internal, switching, leakage, total) in power.items():
        if cell_type.startswith("RM_"):
            unit, group = "u_buffer", "macro"
        elif name in network:
            gate = network[name]["gate"] or (name if network[name]["kind"] == "gate" else None)
            unit, group = (unit_of(gate) if gate else "common clock tree"), "clock"
        else:
            unit = unit_of(name)
            group = "sequential" if cell_type in sequential_types else "combinational"
        unit = unit if unit in UNITS or unit == "common clock tree" else "top level and resets"
        by_class[unit][group] += total
    rows = []
    for unit in list(UNITS) + ["top level and resets", "common clock tree"]:
        values = by_class[unit]
        rows.append((unit, *(milliwatts(values[g]) for g in ("sequential", "combinational", "clock", "macro")),
                     milliwatts(sum(values.values()))))
    rows.append(("total", *(milliwatts(classes[g][3]) for g in ("sequential", "combinational", "clock", "macro")),
                 milliwatts(totals[3])))
    out.append(table("Power by unit and class (mW); a gate and the tree behind it count to the gate's unit, "
                     "the SRAMs to u_buffer", ["Unit", "Sequential", "Combinational", "Clock", "Macro", "Total"],
                     rows, ["s", ".3f", ".3f", ".3f", ".3f", ".3f"]))
    summary["by_unit_class_mw"] = {unit: {g: milliwatts(v) for g, v in values.items()} for unit, values in by_class.items()}

    rows = []
    for group in ("sequential", "combinational", "clock", "macro"):
        mine = milliwatts(classes[group][3])
        theirs = figures[f"{group}_power_mw"]
        rows.append((group, classes[group][4], *map(milliwatts, classes[group][:3]), mine, theirs, mine - theirs))
    rows.append(("total", sum(c[4] for c in classes.values()), *map(milliwatts, totals[:3]),
                 milliwatts(totals[3]), figures["power_mw"], milliwatts(totals[3]) - figures["power_mw"]))
    out.append(table("Power by class (mW), against sign-off's report",
                     ["Class", "Cells", "Internal", "Switching", "Leakage", "Total", "Sign-off", "Difference"],
                     rows, ["s", "d", ".3f", ".3f", ".4f", ".3f", ".3f", "+.4f"]))
    for name, value in (("internal", totals[0]), ("switching", totals[1]), ("leakage", totals[2])):
        summary[f"{name}_mw"] = milliwatts(value)
        summary[f"{name}_signoff_mw"] = figures[f"{name}_power_mw"]

    # ------------------------------------------------------------------
    # 2 Clock tree by level
    # ------------------------------------------------------------------

    # Clock-pin energy of a register: registers whose D and Q never toggle
    # in the workload show only the power of their clock pin, at their own
    # clock rate, so their internal power over their clock cycles gives the
    # energy per cycle by cell type.
    samples = collections.defaultdict(list)
    for name in registers:
        cell_type = power[name][0]
        clock_rate = density(name, "CLK") / 2
        if clock_rate > 0 and density(name, "D") == 0 and density(name, "Q") == 0:
            samples[cell_type].append(power[name][1] / clock_rate)
    if "sg13g2_sdfrbpq_1" not in samples:
        fail("no static sg13g2_sdfrbpq_1 register to measure the clock-pin energy on")
    energy = {cell_type: statistics.median(values) for cell_type, values in samples.items()}
    default_energy = energy["sg13g2_sdfrbpq_1"]
    clock_pin = {}
    for name in registers:
        cell_type = power[name][0]
        clock_pin[name] = min(power[name][1], energy.get(cell_type, default_energy) * density(name, "CLK") / 2)
    rows = [(cell_type, len(samples[cell_type]), 1e15 * energy[cell_type],
             1e6 * energy[cell_type] * frequency) for cell_type in sorted(energy)]
    out.append(table("Clock-pin energy of a register, from static registers of the workload",
                     ["Cell", "Static registers", "fJ per cycle", "uW at 115 MHz"], rows, ["s", "d", ".2f", ".3f"]))
    summary["clock_pin_fj"] = 1e15 * default_energy

    level_order = ["root", "delay buffers", "branch buffers", "leaf buffers", "dummy loads", "SRAM branch", "clock gates",
                   "gated branch buffers", "gated leaf buffers"]
    by_level = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, level in levels.items():
        _, internal, switching, leakage, total = power[name]
        entry = by_level[level]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total)):
            entry[index + 1] += value
    rows = [(level, *by_level[level][:1], *map(milliwatts, by_level[level][1:])) for level in level_order
            if level in by_level]
    tree = [sum(by_level[level][i] for level in by_level) for i in range(5)]
    rows.append(("clock network cells", tree[0], *map(milliwatts, tree[1:])))
    pins_total = sum(clock_pin.values())
    ungated_pins = sum(value for name, value in clock_pin.items() if sinks[name]["gate"] is None)
    rows.append(("register clock pins, ungated", sum(1 for n in registers if sinks[n]["gate"] is None),
                 milliwatts(ungated_pins), 0.0, None, milliwatts(ungated_pins)))
    rows.append(("register clock pins, gated", sum(1 for n in registers if sinks[n]["gate"] is not None),
                 milliwatts(pins_total - ungated_pins), 0.0, None, milliwatts(pins_total - ungated_pins)))
    rows.append(("clock network and register pins", tree[0] + len(registers), milliwatts(tree[1] + pins_total),
                 milliwatts(tree[2]), milliwatts(tree[3]), milliwatts(tree[4] + pins_total)))
    macro = [sum(power[name][i] for name in srams) for i in range(1, 5)]
    rows.append(("SRAM clock pins (whole macro)", len(srams), *map(milliwatts, macro)))
    out.append(table("Clock power by level (mW); switching is the power of the nets each level drives",
                     ["Level", "Cells", "Internal", "Switching", "Leakage", "Total"], rows,
                     ["s", "d", ".3f", ".3f", ".4f", ".3f"]))

    trees = collections.defaultdict(lambda: [0, 0, 0, 0.0, 0.0, 0.0])
    for name, entry in network.items():
        trees[entry["tree"]][0] += 1
        trees[entry["tree"]][2] += entry["kind"] == "gate"
        trees[entry["tree"]][3] += power[name][4]
        trees[entry["tree"]][4] += power[name][2]
    for name, entry in sinks.items():
        trees[entry["tree"]][1] += 1
        trees[entry["tree"]][5] += clock_pin.get(name, power[name][4])
    rows = [(start, network[start]["domain"], *trees[start][:3], *map(milliwatts, trees[start][3:]))
            for start in sorted(trees, key=lambda s: -trees[s][3])]
    out.append(table("Clock trees from the ports, named by their first cell",
                     ["First cell", "Clock", "Cells", "Sinks", "Gates", "Cells mW", "Net switching mW",
                      "Sink clock pins mW"], rows, ["s", "s", "d", "d", "d", ".3f", ".3f", ".3f"]))
    summary["clock_network_mw"] = milliwatts(tree[4])
    summary["clock_net_switching_mw"] = milliwatts(tree[2])
    summary["register_clock_pins_mw"] = milliwatts(pins_total)
    summary["clock_levels_mw"] = {level: milliwatts(by_level[level][4]) for level in by_level}

    # ------------------------------------------------------------------
    # 3 Clock gates
    # ------------------------------------------------------------------
    gated = collections.defaultdict(list)
    for name in registers:
        if sinks[name]["gate"] is not None:
            gated[sinks[name]["gate"]].append(name)
    subtree = collections.defaultdict(list)
    for name, entry in network.items():
        if entry["gate"] is not None:
            subtree[entry["gate"]].append(name)

    gate_rows = []
    for gate in sorted(name for name, entry in network.items() if entry["kind"] == "gate"):
        source = density(gate, "CLK")
        enabled = density(gate, "GCLK") / source if source else 0.0
        members = gated[gate]
        changes = [density(name, "Q") / (source / 2) for name in members] if source else [0.0]
        lower = max(changes) if changes else 0.0
        upper = min(1.0, sum(changes))
        # A bit loaded with new, independent data changes in half of its
        # loads, so twice the busiest bit's rate estimates the load rate
        loads_estimate = min(enabled, 2 * lower)
        gate_power = power[gate][4]
        buffers = sum(power[name][4] for name in subtree[gate])
        flops = sum(power[name][4] for name in members)
        pins = sum(clock_pin[name] for name in members)
        kind = "wrapper" if gate.endswith("/u_cell") else "inferred"
        slack, _, setup = timing.get((gate, "GATE"), (None, None, None))
        arrival = timing.get((gate, "CLK"), (None, None, None))[1]
        register_arrivals = [timing[(name, "CLK")][1] for name in members if (name, "CLK") in timing]
        advance = statistics.mean(register_arrivals) - arrival if register_arrivals and arrival is not None else None
        gate_rows.append(dict(gate=gate, unit=unit_of(gate), kind=kind, registers=len(members), enabled=enabled,
                              lower=lower, upper=upper, loads=loads_estimate, gate_mw=milliwatts(gate_power),
                              buffers_mw=milliwatts(buffers), registers_mw=milliwatts(flops),
                              pins_mw=milliwatts(pins), slack=slack, setup=setup, advance=advance,
                              stems=sorted({stem_of(n).split("/", 1)[-1] for n in members})))

    candidates = [g for g in gate_rows if g["enabled"] > 0.9 and g["upper"] < 0.5 * g["enabled"]]
    possible = [g for g in gate_rows if g["enabled"] > 0.9 and g not in candidates and g["loads"] < 0.5 * g["enabled"]]
    by_unit = collections.defaultdict(list)
    for g in gate_rows:
        by_unit[(g["unit"], g["kind"])].append(g)
    rows = []
    for (unit, kind), group in sorted(by_unit.items()):
        registers_count = sum(g["registers"] for g in group)
        weight = registers_count or 1
        rows.append((unit, kind, len(group), registers_count,
                     sum(g["enabled"] * g["registers"] for g in group) / weight,
                     sum(g["lower"] * g["registers"] for g in group) / weight,
                     sum(1 for g in group if g["enabled"] > 0.9),
                     sum(g["gate_mw"] + g["buffers_mw"] for g in group),
                     sum(g["registers_mw"] for g in group)))
    out.append(table("Clock gates by unit; enabled and change fractions are means weighted by registers",
                     ["Unit", "Gate", "Gates", "Registers", "Enabled", "Change (max bit)", "Open >90%",
                      "Gate and tree mW", "Registers mW"], rows,
                     ["s", "s", "d", "d", ".3f", ".3f", "d", ".3f", ".3f"]))

    def gate_table(title, group):
        rows = [(g["gate"], g["registers"], g["enabled"], g["lower"], g["loads"], g["upper"],
                 g["gate_mw"] + g["buffers_mw"], g["registers_mw"], g["pins_mw"], g["advance"], g["slack"])
                for g in group]
        return table(title, ["Gate", "Registers", "Enabled", "Change lower", "Load estimate", "Change upper",
                             "Gate and tree mW", "Registers mW", "Clock pins mW", "Advance ns", "Enable slack ns"], rows,
                     ["s", "d", ".4f", ".4f", ".4f", ".4f", ".4f", ".4f", ".4f", ".3f", ".3f"])

    out.append(gate_table("The 20 gates with the most register power",
                          sorted(gate_rows, key=lambda g: -g["registers_mw"])[:20]))
    out.append(gate_table("Gates enabled in more than 90% of the cycles",
                          sorted((g for g in gate_rows if g["enabled"] > 0.9), key=lambda g: -g["registers_mw"])))
    summary["gates"] = len(gate_rows)
    summary["gates_open_90"] = sum(1 for g in gate_rows if g["enabled"] > 0.9)
    summary["gate_candidates"] = len(candidates)
    summary["gate_candidates_pins_mw"] = sum(g["pins_mw"] for g in candidates)
    summary["gate_possible"] = len(possible)
    summary["gate_possible_pins_mw"] = sum(g["pins_mw"] for g in possible)

    # Enable budget from the gates that synthesis inferred on at most 16
    # registers, the kind that a valid-qualified enable adds. The unit gates
    # drive trees of their own and clock ahead of their registers by up to 2 ns.
    small = [g for g in gate_rows if g["kind"] == "inferred" and 0 < g["registers"] <= 16 and g["advance"] is not None]
    if not small:
        fail("no inferred gate on 16 registers or fewer to measure the enable budget on")
    advances = [g["advance"] for g in small]
    setups = [g["setup"] for g in small if g["setup"] is not None]
    budget = dict(advance_min=min(advances), advance_median=statistics.median(advances), advance_max=max(advances),
                  setup_min=min(setups), setup_median=statistics.median(setups), setup_max=max(setups))
    budget["budget_min"] = PERIOD - budget["advance_max"] - budget["setup_max"] - UNCERTAINTY
    budget["budget_max"] = PERIOD - budget["advance_min"] - budget["setup_min"] - UNCERTAINTY
    budget["loss_max"] = budget["advance_max"] + budget["setup_max"]
    budget["loss_median"] = budget["advance_median"] + budget["setup_median"]
    summary["enable_budget"] = budget
    rows = [("clock advance over its registers", budget["advance_min"], budget["advance_median"], budget["advance_max"]),
            ("setup time at GATE", budget["setup_min"], budget["setup_median"], budget["setup_max"]),
            ("enable budget", budget["budget_max"], PERIOD - budget["loss_median"] - UNCERTAINTY, budget["budget_min"])]
    budget["gates"] = len(small)
    out.append(table(f"Clock gate advance, setup and enable budget at the slow corner (ns), over the {len(small)} "
                     "inferred gates on at most 16 registers",
                     ["Figure", "Least", "Median", "Most"], rows, ["s", ".3f", ".3f", ".3f"]))

    # Registers behind the large unit gates, by register, where a nested
    # valid-qualified gate would act
    rows = []
    for g in gate_rows:
        if g["registers"] < 100:
            continue
        groups = collections.defaultdict(list)
        for name in gated[g["gate"]]:
            groups[stem_of(name)].append(name)
        for stem, members in groups.items():
            changes = [density(n, "Q") / frequency for n in members]
            pins = milliwatts(sum(clock_pin[n] for n in members))
            lower = max(changes)
            estimate = min(g["enabled"], 2 * lower)
            rows.append((stem, g["gate"].split("/")[0] + " " + g["gate"].split("/")[1], len(members), g["enabled"],
                         lower, estimate, statistics.mean(changes), pins,
                         pins * max(0.0, 1 - estimate / g["enabled"]), pins * max(0.0, 1 - lower / g["enabled"]),
                         milliwatts(sum(power[n][4] for n in members))))
    rows.sort(key=lambda row: (-row[8], -row[9]))
    out.append(table("Registers behind the unit gates of 100 registers or more, ranked by the clock-pin power "
                     "of the open cycles that load nothing new (top 30)",
                     ["Register", "Gate", "Bits", "Gate enabled", "Q max bit", "Load estimate", "Q mean",
                      "Clock pins mW", "Idle pins mW", "At most mW", "Power mW"],
                     rows[:30], ["s", "s", "d", ".4f", ".4f", ".4f", ".4f", ".4f", ".4f", ".4f", ".4f"]))
    summary["unit_gate_idle_pins_mw"] = sum(row[8] for row in rows)
    summary["unit_gate_idle_pins_most_mw"] = sum(row[9] for row in rows)

    # Per-gate appendix
    out.append(gate_table("Every clock gate", sorted(gate_rows, key=lambda g: g["gate"])))

    # ------------------------------------------------------------------
    # 4 Registers behind no gate
    # ------------------------------------------------------------------
    ungated = [name for name in registers if sinks[name]["gate"] is None and sinks[name]["domain"] == "clk_dsp"]
    cfg_ungated = [name for name in registers if sinks[name]["gate"] is None and sinks[name]["domain"] == "cfg_clk"]

    def group_rows(groups):
        rows = []
        for key, members in groups:
            data = [density(n, "D") / frequency for n in members]
            change = [density(n, "Q") / frequency for n in members]
            slacks = [timing[(n, "D")][0] for n in members if timing.get((n, "D"), (None,))[0] is not None]
            worst = min(slacks) if slacks else None
            margin = worst - budget["loss_max"] if worst is not None else None
            reasons = sorted({kept_reason(n) for n in members} - {""})
            rows.append((key, len(members), milliwatts(sum(power[n][4] for n in members)),
                         milliwatts(sum(clock_pin[n] for n in members)), statistics.mean(data), max(change),
                         statistics.mean(change), worst, margin, ", ".join(reasons)))
        return rows

    units_of = collections.defaultdict(list)
    for name in ungated:
        units_of[unit_of(name)].append(name)
    rows = group_rows(sorted(units_of.items(), key=lambda item: -sum(power[n][4] for n in item[1])))
    header = ["Group", "Registers", "Power mW", "Clock pins mW", "D activity", "Q max bit", "Q mean",
              "Worst D slack ns", "Enable margin ns", "Kept by the plan"]
    formats = ["s", "d", ".3f", ".3f", ".4f", ".4f", ".4f", ".3f", ".3f", "s"]
    out.append(table("clk_dsp registers behind no clock gate, by unit", header, rows, formats))
    stems = collections.defaultdict(list)
    for name in ungated:
        stems[stem_of(name)].append(name)
    ranked = sorted(stems.items(), key=lambda item: -sum(power[n][4] for n in item[1]))
    out.append(table("clk_dsp registers behind no clock gate, by register (all groups)", header,
                     group_rows(ranked), formats))
    free = [n for n in ungated if not kept_reason(n)]
    summary["free_ungated"] = len(free)
    summary["free_ungated_mw"] = milliwatts(sum(power[n][4] for n in free))
    summary["free_ungated_pins_mw"] = milliwatts(sum(clock_pin[n] for n in free))
    summary["free_ungated_idle_pins_mw"] = milliwatts(sum(
        clock_pin[n] * (1 - min(1.0, 2 * density(n, "Q") / frequency)) for n in free))
    summary["free_ungated_clear"] = sum(1 for n in free
                                        if timing.get((n, "D"), (None,))[0] is not None
                                        and timing[(n, "D")][0] > budget["loss_max"])
    summary["ungated"] = len(ungated)
    summary["ungated_mw"] = milliwatts(sum(power[n][4] for n in ungated))
    summary["ungated_pins_mw"] = milliwatts(sum(clock_pin[n] for n in ungated))
    summary["cfg_ungated"] = len(cfg_ungated)
    summary["cfg_ungated_mw"] = milliwatts(sum(power[n][4] for n in cfg_ungated))
    summary["registers"] = len(registers)

    (work / "power_table.rst").write_text("\n".join(out))
    (work / "summary.json").write_text(json.dumps(summary, indent=2))
    (work / "gates.json").write_text(json.dumps(gate_rows, indent=1))
    print("\n".join(out[:4]))
    print(json.dumps(summary, indent=2))
    difference = summary["total_mw"] - summary["signoff_mw"]
    print(f"sum of instances {summary['total_mw']:.3f} mW against sign-off {summary['signoff_mw']:.3f} mW "
          f"({difference:+.4f} mW)")
    if abs(difference) > 0.01 * summary["signoff_mw"]:
        fail("the instance table does not add up to sign-off's power_mw")


if __name__ == "__main__":
    main()
