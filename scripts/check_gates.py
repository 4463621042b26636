#!/usr/bin/env python3
# ============================================================================
# check_gates.py
# Clock gate test enables and sequencer clock in a netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

GATE_CELL = "sg13g2_slgcp_1"
TOP_DEFAULT = "vence_prd"
SCAN_ENABLE = "scan_en"
CLOCK = "clk_dsp"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z"}
BUFFER = re.compile(r"sg13g2_buf_\d+$")
TIE_LOW = re.compile(r"sg13g2_tielo$")
TIE_HIGH = re.compile(r"sg13g2_tiehi$")

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_statements(body):
    # Escaped identifiers end at white space and may hold ';', so the text is
    # cut only outside them.
    statements = []
    current = []
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end])
            index = end
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip():
        statements.append("".join(current).strip())
    return statements


def read_netlist(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    text = re.sub(r"(?m)(^|\s)//.*$", r"\1", text)
    modules = {}
    for match in re.finditer(rf"\bmodule\s+({IDENTIFIER})\s*(\(.*?\))?\s*;(.*?)\bendmodule\b", text, re.DOTALL):
        name = clean(match.group(1))
        ports = set()
        aliases = {}
        instances = []
        for statement in split_statements(match.group(3)):
            head = re.match(r"(input|output|inout)\b(.*)", statement, re.DOTALL)
            if head:
                names = re.sub(r"\[[^\]]*\]", " ", head.group(2))
                for port in re.findall(IDENTIFIER, names):
                    if port not in ("wire", "reg", "logic"):
                        ports.add(clean(port))
                continue
            if re.match(r"(wire|reg|supply0|supply1|tri)\b", statement):
                continue
            assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.DOTALL)
            if assign:
                aliases[clean(assign.group(1))] = clean(assign.group(2))
                continue
            instance = re.match(rf"({IDENTIFIER})\s+(?:#\(.*?\)\s*)?({IDENTIFIER})\s*\((.*)\)$", statement, re.DOTALL)
            if instance:
                pins = {}
                for pin in re.finditer(rf"\.({IDENTIFIER})\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)",
                                       instance.group(3).strip(), re.DOTALL):
                    pins[clean(pin.group(1))] = clean(pin.group(2)) if pin.group(2) else ""
                instances.append((clean(instance.group(1)), clean(instance.group(2)), pins))
        modules[name] = {"ports": ports, "aliases": aliases, "instances": instances}
    if not modules:
        raise Failure(f"no module found in {path}")
    return modules


# ----------------------------------------------------------------------------
# Hierarchy and net tracing
# ----------------------------------------------------------------------------

def elaborate(modules, top):
    # Each placement of a module: its path, its module and, for the
    # submodules, the parent placement and the port connections.
    if top not in modules:
        raise Failure(f"top module {top} not found")
    places = [{"path": "", "module": top, "parent": None, "pins": {}}]
    index = 0
    while index < len(places):
        place = places[index]
        for cell, name, pins in modules[place["module"]]["instances"]:
            if cell in modules:
                path = f"{place['path']}.{name}" if place["path"] else name
                places.append({"path": path, "module": cell, "parent": index, "pins": pins})
        index += 1
    return places


def drivers(modules):
    table = {}
    for name, module in modules.items():
        driven = {}
        for cell, instance, pins in module["instances"]:
            if cell in modules:
                continue
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    driven[net] = (cell, instance, pins)
        table[name] = driven
    return table


# Follows a net up through ports, assignments and buffers to its source:
# a top-level port, a constant, a tie cell or another cell's output.
def trace(modules, places, driver_table, place_index, net, through_buffers=True):
    seen = set()
    while True:
        key = (place_index, net)
        if key in seen:
            return ("loop", net)
        seen.add(key)
        place = places[place_index]
        module = modules[place["module"]]
        if re.fullmatch(r"\d*'[bh]0+|1'b0", net):
            return ("constant 0", net)
        if re.fullmatch(r"\d*'[bh]0*1|1'b1", net):
            return ("constant 1", net)
        if net in module["aliases"]:
            net = module["aliases"][net]
            continue
        driver = driver_table[place["module"]].get(net)
        if driver:
            cell, instance, pins = driver
            if through_buffers and BUFFER.match(cell) and "A" in pins:
                net = pins["A"]
                continue
            if TIE_LOW.match(cell):
                return ("tie low", f"{cell} {instance}")
            if TIE_HIGH.match(cell):
                return ("tie high", f"{cell} {instance}")
            return ("cell", f"{cell} {instance}")
        if net in module["ports"] or re.sub(r"\[\d+\]$", "", net) in module["ports"]:
            if place["parent"] is None:
                return ("port", net)
            connection = place["pins"].get(net)
            if connection is None or connection.startswith("{"):
                return ("unresolved", f"{place['path']}.{net}")
            net = connection
            place_index = place["parent"]
            continue
        return ("undriven", net)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", default=TOP_DEFAULT)
    parser.add_argument("--list", action="store_true", help="print every gate")
    options = parser.parse_args()

    try:
        modules = read_netlist(options.netlist)
        places = elaborate(modules, options.top)
    except (OSError, Failure) as error:
        print(f"FAIL  {error}")
        return 1
    driver_table = drivers(modules)

    gates = []
    spares = 0
    sequencer_flops = []
    for index, place in enumerate(places):
        for cell, name, pins in modules[place["module"]]["instances"]:
            path = f"{place['path']}.{name}" if place["path"] else name
            if cell == GATE_CELL and re.search(r"(^|[./])spare_", path):
                spares += 1
            elif cell == GATE_CELL:
                explicit = place["module"].startswith("prd_clock_gate") or re.search(r"[./]u_cell$", path) is not None
                source = trace(modules, places, driver_table, index, pins.get("SCE", ""))
                gates.append((path, explicit, source))
            elif "CLK" in pins and cell not in modules and re.search(r"(^|[./])u_sequencer[./]", path):
                sequencer_flops.append((path, cell, trace(modules, places, driver_table, index, pins["CLK"])))

    failed = 0
    if not gates:
        print(f"FAIL  no {GATE_CELL} found in {options.netlist}")
        return 1

    wrong = [(path, explicit, source) for path, explicit, source in gates if source != ("port", SCAN_ENABLE)]
    for path, explicit, source in gates:
        if options.list or (path, explicit, source) in wrong:
            kind = "explicit" if explicit else "inferred"
            print(f"{'GATE' if source == ('port', SCAN_ENABLE) else 'FAIL'}  {path} ({kind}): "
                  f"SCE from {source[0]} {source[1]}")
    explicit_count = sum(1 for _, explicit, _ in gates if explicit)
    summary = f"{len(gates)} {GATE_CELL} ({explicit_count} explicit, {len(gates) - explicit_count} inferred)"
    if spares:
        print(f"NOTE  {spares} spare {GATE_CELL} left out, since spare cells have their inputs tied")
    if wrong:
        print(f"FAIL  test enable: {len(wrong)} of {summary} have SCE not driven by {SCAN_ENABLE}")
        failed += 1
    else:
        print(f"PASS  test enable: all {summary} have SCE driven by {SCAN_ENABLE}")

    # A gate that synthesis inferred from a register's own load enable only
    # stops the clock in cycles where that register keeps its value, so the
    # cycle counts stay exact. An idle gate would be an explicit one.
    def inferred_gate(source):
        if source[0] != "cell" or not source[1].startswith(GATE_CELL + " "):
            return False
        instance = source[1].split(" ", 1)[1]
        return re.search(r"(^|[./])u_cell$", instance) is None and "prd_clock_gate" not in instance

    free = [flop for flop in sequencer_flops if flop[2] == ("port", CLOCK)]
    enabled = [flop for flop in sequencer_flops if inferred_gate(flop[2])]
    gated = [flop for flop in sequencer_flops if flop not in free and flop not in enabled]
    if not sequencer_flops:
        print("FAIL  sequencer clock: no flop of u_sequencer found")
        failed += 1
    elif gated:
        for path, cell, source in gated[:10]:
            print(f"FAIL  {path} ({cell}): CLK from {source[0]} {source[1]}")
        print(f"FAIL  sequencer clock: {len(gated)} of {len(sequencer_flops)} flops behind a gate other than "
              f"their own load enable")
        failed += 1
    else:
        print(f"PASS  sequencer clock: {len(free)} of {len(sequencer_flops)} flops of u_sequencer on {CLOCK} "
              f"through buffers, {len(enabled)} behind gates inferred from their own load enables, none behind "
              f"an idle gate")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
