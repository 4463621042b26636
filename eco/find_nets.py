#!/usr/bin/env python3
# ============================================================================
# find_nets.py
# Nets of the 1.1 netlist that the ECO patch reuses
# ============================================================================

import argparse
import functools
import json
import os
import random
import re
import sys

OUTPUT_PINS = {"Y", "X", "Z", "Q", "Q_N", "GCLK", "COUT", "S", "L_HI", "L_LO"}
WIDTH = 4096
MASK = (1 << WIDTH) - 1


# ----------------------------------------------------------------------------
# Netlist and cell functions
# ----------------------------------------------------------------------------

def read_netlist(path):
    text = open(path).read()
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        cells[name.lstrip("\\")] = (master, pins)
    if len(cells) < 1000:
        sys.exit(f"find_nets: only {len(cells)} cells read from {path}")
    return cells


def read_functions(liberty):
    text = open(liberty).read()
    functions = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        depth, end = 1, match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        body = text[match.end():end]
        outputs = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            depth, pin_end = 1, pin.end()
            while depth:
                depth += {"{": 1, "}": -1}.get(body[pin_end], 0)
                pin_end += 1
            pin_body = body[pin.end():pin_end]
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            if function and re.search(r"direction\s*:\s*\"?output", pin_body):
                expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                outputs[pin.group(1)] = compile(expression, match.group(1), "eval")
        functions[match.group(1)] = outputs
    return functions


def sequential(master):
    return any(key in master for key in ("sdf", "dfr", "dll", "dlh", "slgcp")) or master.startswith("RM_")


class Netlist:
    def __init__(self, cells, functions):
        self.cells = cells
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}
        self.random = random.Random(1)

    def register(self, name):
        """Instance of the register with this RTL name"""
        found = [cell for cell in self.cells if cell.startswith(name + "$")]
        if len(found) != 1:
            sys.exit(f"find_nets: {len(found)} registers named {name}")
        return found[0]

    def output(self, name):
        master, pins = self.cells[name]
        found = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
        return found[0] if found else None

    # Random simulation from register outputs and ports, 4,096 states at once
    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                self.values[top] = self.random.getrandbits(WIDTH)
                stack.pop()
                continue
            name, pin = source
            master, pins = self.cells[name]
            if sequential(master):
                if pin == "Q_N" and "Q" in pins:
                    if pins["Q"] not in self.values:
                        self.values[pins["Q"]] = self.random.getrandbits(WIDTH)
                    self.values[top] = MASK ^ self.values[pins["Q"]]
                else:
                    self.values[top] = self.random.getrandbits(WIDTH)
                stack.pop()
                continue
            if master.startswith("sg13g2_tie"):
                self.values[top] = MASK if pin == "L_HI" else 0
                stack.pop()
                continue
            inputs = {key: wire for key, wire in pins.items() if key not in self.functions[master]}
            missing = [wire for wire in inputs.values() if wire not in self.values]
            if missing:
                stack.extend(missing)
                continue
            environment = {key: self.values[wire] for key, wire in inputs.items()}
            self.values[top] = eval(self.functions[master][pin], {}, environment) & MASK
            stack.pop()
        return self.values[net]

    def true_value(self, register):
        """A register mapped from a reset-to-one flop stores the inverse"""
        instance = self.register(register)
        value = self.value(self.cells[instance][1]["Q"])
        return MASK ^ value if "PN1" in instance else value


def greater(left, right):
    result = 0
    for state in range(WIDTH):
        a = sum(((bit >> state) & 1) << index for index, bit in enumerate(left))
        b = sum(((bit >> state) & 1) << index for index, bit in enumerate(right))
        if a > b:
            result |= 1 << state
    return result


# ----------------------------------------------------------------------------
# Loads of sample_valid by what they reach
# ----------------------------------------------------------------------------

def classify(netlist, idle_prefix):
    """I reaches only the idle counters, O only other registers, S a scan input"""
    cells, loads = netlist.cells, netlist.loads

    def clocked(gate):
        names, stack, seen = set(), [cells[gate][1]["GCLK"]], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                master = cells[load][0]
                if "sdf" in master:
                    names.add("I" if load.startswith(idle_prefix) else "O")
                elif ("buf" in master or "inv" in master) and netlist.output(load):
                    stack.append(netlist.output(load))
        return names

    @functools.lru_cache(None)
    def net_class(net):
        found = set()
        if net is None:
            return frozenset(found)
        for load, pin in loads.get(net, []):
            master = cells[load][0]
            if "slgcp" in master:
                found |= clocked(load)
            elif sequential(master):
                if pin == "SCD":
                    found.add("S")
                elif not master.startswith("RM_"):
                    found.add("I" if load.startswith(idle_prefix) else "O")
                else:
                    found.add("O")
            else:
                found |= net_class(netlist.output(load))
        return frozenset(found)

    return net_class


# ----------------------------------------------------------------------------
# Query
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(read_netlist(args.netlist), read_functions(args.liberty))
    cells, loads, driver = netlist.cells, netlist.loads, netlist.driver
    result = {}

    # Period start compare
    # The unpacked idle array is flattened with beam 7 first.
    beam = [netlist.true_value(f"u_ingress/sample_beam[{bit}]") for bit in range(3)]
    gap = [netlist.true_value(f"u_control/idle_gap[{bit}]") for bit in range(16)]
    idle = [[netlist.true_value(f"u_ingress/idle[{(7 - b) * 16 + bit}]") for bit in range(16)] for b in range(8)]
    selected = []
    for bit in range(16):
        word = 0
        for b in range(8):
            term = MASK
            for k in range(3):
                term &= beam[k] if (b >> k) & 1 else MASK ^ beam[k]
            word |= term & idle[b][bit]
        selected.append(word)
    new_period = greater(selected, gap)
    if bin(new_period).count("1") < WIDTH // 8:
        sys.exit("find_nets: the random states start too few periods")
    candidates = [net for net in driver if net.startswith("u_ingress/")
                  and not sequential(cells[driver[net][0]][0]) and netlist.value(net) == new_period]
    if not candidates:
        sys.exit("find_nets: no net of the ingress computes the period start compare")
    # A copy driven from another copy is taken first, so that the new loads
    # stay off the branch that the 1.1 decisions read.
    compare_nets = set(candidates)

    def copied(net):
        name, pin = driver[net]
        return any(wire in compare_nets for key, wire in cells[name][1].items() if key not in OUTPUT_PINS)

    candidates.sort(key=lambda net: (not copied(net), len(loads.get(net, [])), net))
    result["new_period"] = candidates[0]
    result["new_period_candidates"] = candidates

    # Sample valid fanout
    sample_valid = cells[netlist.register("u_ingress/sample_valid")][1]["Q"]
    result["sample_valid"] = sample_valid
    net_class = classify(netlist, "u_ingress/idle[")
    direct, mixed = [], []

    def split(net, source):
        for load, pin in sorted(loads.get(net, [])):
            master = cells[load][0]
            if sequential(master):
                kind = {"O"} if pin != "SCD" else {"S"}
            else:
                kind = net_class(netlist.output(load))
            if kind <= {"I", "S"}:
                continue
            if not kind & {"I", "S"}:
                direct.append({"instance": load, "pin": pin, "from": source})
            elif master.startswith("sg13g2_buf"):
                split(netlist.output(load), source)
            else:
                mixed.append({"instance": load, "master": master, "pin": pin, "from": source})
                split(netlist.output(load), load)

    split(sample_valid, "sample_valid")

    # Loads that read the sample only at a period start
    # Such a gate can take the kept sample of a period start, which does not
    # wait for the compare, so the compare's path keeps its 1.1 length.
    for item in direct:
        master, pins = cells[item["instance"]]
        if item["from"] != "sample_valid" or sequential(master):
            item["start_only"] = False
            continue
        environment = {key: netlist.value(wire) for key, wire in pins.items() if key not in netlist.functions[master]}
        output = [pin for pin in netlist.functions[master]][0]
        outcome = []
        for level in (0, MASK):
            environment[item["pin"]] = level
            outcome.append(eval(netlist.functions[master][output], {}, dict(environment)) & MASK)
        sensitive = outcome[0] ^ outcome[1]
        item["start_only"] = sensitive != 0 and sensitive & (MASK ^ new_period) == 0
    result["kept_loads"] = direct
    result["raw_gates"] = mixed

    # Registers and ports that the patch connects
    result["sample_beam"] = [cells[netlist.register(f"u_ingress/sample_beam[{bit}]")][1]["Q"] for bit in range(3)]
    result["access_address"] = [cells[netlist.register(f"u_reg_port/access_address[{bit}]")][1]["Q"] for bit in range(10)]
    result["access_wdata"] = [cells[netlist.register(f"u_reg_port/access_wdata[{bit}]")][1]["Q"] for bit in range(8)]
    result["read_hold"] = [netlist.register(f"u_reg_port/read_hold[{bit}]") for bit in range(8)]
    access = [net for net in driver if net == "access"]
    access_write = cells[netlist.register("u_reg_port/access_write")][1]["Q"]
    if not access:
        sys.exit("find_nets: no net named access")
    expected = netlist.true_value("u_reg_port/u_req_sync/q") & (MASK ^ netlist.true_value("u_reg_port/dsp_ack"))
    if netlist.value("access") != expected:
        sys.exit("find_nets: the net access is not the request less the acknowledge")
    result["access"] = "access"
    result["access_write"] = access_write

    # A load fed through the gates that stay on the raw sample valid reads a
    # net that implies the sample, so gating that net with the discard gives
    # the value that the kept sample would.
    for item in direct:
        if item["from"] == "sample_valid":
            continue
        net = cells[item["instance"]][1][item["pin"]]
        if netlist.value(net) & (MASK ^ netlist.value(sample_valid)):
            sys.exit(f"find_nets: {net} at {item['instance']} does not imply the sample valid")
        item["net"] = net

    for key in ("new_period", "sample_valid"):
        print(f"{key:16} {result[key]} ({len(loads[result[key]])} loads)")
    print(f"{'kept loads':16} {len(direct)}, {sum(item['start_only'] for item in direct)} of them read only at a period start")
    print(f"{'raw gates':16} {len(mixed)}")

    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)


if __name__ == "__main__":
    main()
