# ============================================================================
# port_tables.py
# Port figures and clock insertion of the timing models, as tables of the
# integration notes
# ============================================================================
#
# Reads the block's timing model of each corner and writes three tables in
# reStructuredText: the insertion delay that the models carry on their clock
# pins, the setup and hold figures of the inputs, and the clock to output
# figures of the outputs, each as the range over the pins of a port group
# and over rise and fall. Clock to output is taken at the given load. The
# integration notes (sections 5 and 6) carry the tables as written here, and
# with --doc the script fails unless the document holds the port and clock
# to output tables to the character.
#
# The reset pins are left to the reset table of the integration notes, and
# pins without any arc are listed under the tables. Fails when a model is
# missing or cannot be read, when a corner's model holds other pins, other
# untimed pins or other groups than the first corner's, when an input group
# lacks its setup or hold arc, or when no group has an arc.

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from liberty_model import read_model  # noqa: E402

PREFIXES = ["s_axis_", "ft_", "rep_", "reg_", "scan_", "rst_"]
CLOCKS = ["clk_dsp", "cfg_clk"]
UNTIMED = {"scan_en", "scan_mode"}
INPUT_KINDS = {"setup_rising": "setup", "hold_rising": "hold"}
OUTPUT_KINDS = {"rising_edge": "clock to output"}
RESET_KINDS = {"recovery_rising", "removal_rising"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def base_name(pin):
    return pin.split("[")[0]


def index_of(pin):
    return int(pin.split("[")[1].rstrip("]")) if "[" in pin else None


def prefix_rank(pin):
    for rank, prefix in enumerate(PREFIXES):
        if pin.startswith(prefix):
            return rank
    return len(PREFIXES)


def groups_of(pins, arcs, kinds):
    """Port groups as {(clock, label): {kind: [values]}} over the arcs of the given kinds."""
    clocks_of_base = {}
    for (pin, related, kind, _), _value in arcs.items():
        if kind in kinds and not pin.startswith("rst_"):
            clocks_of_base.setdefault(base_name(pin), set()).add(related)
    members = {}
    for (pin, related, kind, _), value in arcs.items():
        if kind not in kinds or pin.startswith("rst_"):
            continue
        base = base_name(pin)
        if base.startswith("reg_") and pins[pin] == "input":
            label = "``reg_*`` inputs"
        else:
            label = base
        key = (related, label, base if label == base else "reg_")
        members.setdefault(key, {"pins": set(), "split": len(clocks_of_base[base]) > 1})
        members[key]["pins"].add(pin)
        members[key].setdefault(kind, []).append(value)
    groups = {}
    for (related, label, base), content in members.items():
        if content["split"]:
            indices = sorted(index_of(pin) for pin in content["pins"])
            label = f"{label}[{indices[0]}]" if len(indices) == 1 else f"{label}[{indices[-1]}:{indices[0]}]"
        if label == base or content["split"]:
            label = f"``{label}``"
        groups[(related, label)] = {kind: values for kind, values in content.items() if kind in kinds}
        groups[(related, label)]["order"] = (CLOCKS.index(related) if related in CLOCKS else len(CLOCKS),
                                             prefix_rank(base), base, label)
    return groups


def span(values):
    return f"{min(values):.3f} to {max(values):.3f}"


def table(title, header, rows):
    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(f"{cell:<{width}}" for cell, width in zip(cells, widths)).rstrip()

    body = ["   " + rule, "   " + line(header), "   " + rule]
    body += ["   " + line(row) for row in rows]
    body += ["   " + rule]
    return [f".. table:: {title}", ""] + body + [""]


parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True, help="timing model, path with CORNER")
parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
parser.add_argument("--load", type=float, required=True, help="output load in pF, the SDC's set_load")
parser.add_argument("--run", required=True, help="run named in the table titles")
parser.add_argument("--report", required=True)
parser.add_argument("--doc", help="document that must hold the port and clock to output tables as written here")
arguments = parser.parse_args()

models = {}
for corner in arguments.corners:
    path = arguments.model.replace("CORNER", corner)
    try:
        models[corner] = read_model(path, arguments.load)
    except (ValueError, KeyError, OSError) as error:
        fail(f"{corner}: {path} could not be read ({type(error).__name__}: {error})")

problems = []
first = arguments.corners[0]
untimed = {}
for corner, (pins, arcs) in models.items():
    timed = {pin for (pin, _, _, _) in arcs}
    untimed[corner] = sorted(pin for pin in pins if pin not in timed and pin not in CLOCKS and pin not in UNTIMED)
    if set(pins) != set(models[first][0]):
        problems.append(f"{corner}: the model's pins differ from those of the {first} model")
    if untimed[corner] != untimed[first]:
        problems.append(f"{corner}: pins without an arc differ from those of the {first} model")

inputs = {corner: groups_of(pins, arcs, INPUT_KINDS) for corner, (pins, arcs) in models.items()}
outputs = {corner: groups_of(pins, arcs, OUTPUT_KINDS) for corner, (pins, arcs) in models.items()}
for corner in arguments.corners:
    for name, groups in (("input", inputs), ("output", outputs)):
        if set(groups[corner]) != set(groups[first]):
            problems.append(f"{corner}: the {name} groups differ from those of the {first} model")
        if not groups[corner]:
            problems.append(f"{corner}: no {name} group has an arc")
    for label, group in inputs[corner].items():
        for kind in INPUT_KINDS:
            if kind not in group:
                problems.append(f"{corner}: input group {label} has no {INPUT_KINDS[kind]} arc")
if problems:
    for problem in problems:
        print(f"FAIL {problem}")
    sys.exit(1)

lines = [f"Generated by scripts/port_tables.py from {arguments.model} ({', '.join(arguments.corners)}).",
         f"Ranges over the pins of each group and over rise and fall, in ns; clock to output at "
         f"{arguments.load * 1000:g} fF.", ""]

# Insertion delay carried on the clock pins
rows = []
for clock in CLOCKS:
    row = [clock]
    for corner in arguments.corners:
        arcs = models[corner][1]
        low = [value for (pin, _, kind, _), value in arcs.items() if pin == clock and kind == "min_clock_tree_path"]
        high = [value for (pin, _, kind, _), value in arcs.items() if pin == clock and kind == "max_clock_tree_path"]
        if not low or not high:
            fail(f"{corner}: clock pin {clock} carries no insertion delay")
        row.append(f"{min(low):.3f} to {max(high):.3f}")
    rows.append(row)
lines += table(f"Clock insertion delay of the timing models ({arguments.run})",
               ["Clock"] + [f"Model, {corner}, min to max" for corner in arguments.corners], rows)

doc_tables = []

# Setup and hold of the inputs
rows = []
for key in sorted(inputs[first], key=lambda key: inputs[first][key]["order"]):
    related, label = key
    row = [label, related]
    for corner in arguments.corners:
        for kind in INPUT_KINDS:
            row.append(span(inputs[corner][key][kind]))
    rows.append(row)
header = ["Ports", "Clock"] + [f"{INPUT_KINDS[kind].capitalize()}, {corner}"
                               for corner in arguments.corners for kind in INPUT_KINDS]
doc_tables.append(table(f"Port figures of the timing models ({arguments.run})", header, rows))
lines += doc_tables[-1]

# Clock to output
rows = []
for key in sorted(outputs[first], key=lambda key: outputs[first][key]["order"]):
    related, label = key
    rows.append([label, related] + [span(outputs[corner][key]["rising_edge"]) for corner in arguments.corners])
header = ["Ports", "Clock"] + [corner.capitalize() for corner in arguments.corners]
doc_tables.append(table(f"Clock to output of the timing models ({arguments.run})", header, rows))
lines += doc_tables[-1]

lines.append(f"Pins without any arc, besides the clocks and {' and '.join(sorted(UNTIMED))}: "
             f"{', '.join(untimed[first]) if untimed[first] else 'none'}.")
lines.append("")

Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.report).write_text("\n".join(lines))
print("\n".join(lines))
if arguments.doc:
    if not Path(arguments.doc).is_file():
        fail(f"{arguments.doc} missing")
    text = Path(arguments.doc).read_text()
    for lines_of_table in doc_tables:
        if "\n".join(lines_of_table).rstrip() not in text:
            fail(f"{arguments.doc} does not hold the table '{lines_of_table[0][len('.. table:: '):]}' as written here")
    print(f"PASS {arguments.doc} holds both tables as written here")
print(f"PASS port tables of {len(inputs[first])} input and {len(outputs[first])} output groups in {arguments.report}")
