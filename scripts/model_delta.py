# ============================================================================
# model_delta.py
# Timing model change by port group
# ============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from liberty_model import read_model  # noqa: E402

GROUPS = [
    ("Samples",       ("s_axis_",)),
    ("Feedthrough",   ("ft_",)),
    ("Reports",       ("rep_",)),
    ("Register port", ("reg_",)),
    ("Resets",        ("rst_",)),
    ("Scan",          ("scan_",)),
    ("Clocks",        ("clk_dsp", "cfg_clk")),
]

FIGURES = [
    ("setup_rising",        "setup"),
    ("hold_rising",         "hold"),
    ("recovery_rising",     "recovery"),
    ("removal_rising",      "removal"),
    ("rising_edge",         "clock to output"),
    ("min_clock_tree_path", "insertion, min"),
    ("max_clock_tree_path", "insertion, max"),
]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def group_of(pin):
    for name, prefixes in GROUPS:
        if any(pin.startswith(prefix) for prefix in prefixes):
            return name
    return None


# ----------------------------------------------------------------------------
# Change by group
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="previous release's model, path with CORNER")
parser.add_argument("--built", required=True, help="built model, path with CORNER")
parser.add_argument("--report", required=True)
parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
parser.add_argument("--load", type=float, required=True, help="output load in pF, the SDC's set_load")
arguments = parser.parse_args()

problems = []
changes = {}
counts = {}
for corner in arguments.corners:
    base_path = arguments.base.replace("CORNER", corner)
    built_path = arguments.built.replace("CORNER", corner)
    try:
        base_pins, base_arcs = read_model(base_path, arguments.load)
        built_pins, built_arcs = read_model(built_path, arguments.load)
    except (ValueError, KeyError) as error:
        fail(f"{corner}: a model could not be read ({type(error).__name__}: {error})")

    # Pins and arcs
    for pin in sorted(set(base_pins) - set(built_pins)):
        problems.append(f"{corner}: pin {pin} is missing in {built_path}")
    for pin in sorted(set(built_pins) - set(base_pins)):
        problems.append(f"{corner}: pin {pin} is missing in {base_path}")
    for pin in sorted(set(base_pins) & set(built_pins)):
        if base_pins[pin] != built_pins[pin]:
            problems.append(f"{corner}: pin {pin} is {base_pins[pin]} in {base_path} and {built_pins[pin]} in {built_path}")
        if group_of(pin) is None:
            problems.append(f"{corner}: pin {pin} belongs to no port group")
    only_base = sorted(set(base_arcs) - set(built_arcs))
    only_built = sorted(set(built_arcs) - set(base_arcs))
    if only_base:
        problems.append(f"{corner}: {len(only_base)} arcs only in {base_path}, e.g. {only_base[:3]}")
    if only_built:
        problems.append(f"{corner}: {len(only_built)} arcs only in {built_path}, e.g. {only_built[:3]}")

    for key in sorted(set(base_arcs) & set(built_arcs)):
        pin, related, kind, _ = key
        group = group_of(pin)
        if group is None:
            continue
        row = (group, related, kind)
        changes.setdefault((row, corner), []).append(built_arcs[key] - base_arcs[key])
    for pin in built_pins:
        counts[(group_of(pin), corner)] = counts.get((group_of(pin), corner), 0) + 1

if problems:
    for problem in problems:
        print(f"FAIL {problem}")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

rows = sorted({row for row, _ in changes},
              key=lambda row: ([name for name, _ in GROUPS].index(row[0]), row[1],
                               [kind for kind, _ in FIGURES].index(row[2]) if row[2] in dict(FIGURES) else 99))
labels = dict(FIGURES)

columns = [("Group", 13), ("Clock", 8), ("Figure", 15), ("Arcs", 5)]
for corner in arguments.corners:
    columns += [(f"Worst, {corner}", 12), (f"Mean, {corner}", 12)]
rule = "  ".join("=" * width for _, width in columns)


def line(cells):
    return "  ".join(f"{cell:<{width}}" for cell, (_, width) in zip(cells, columns)).rstrip()


lines = [f"Change of the timing models, {arguments.built} less {arguments.base}, in ns.",
         f"Each arc is a rise or fall value, clock to output at {arguments.load * 1000:g} fF. "
         f"Worst is the change of largest size, with its sign.", "",
         rule, line([name for name, _ in columns]), rule]
worst_overall = (0.0, None)
for row in rows:
    group, related, kind = row
    cells = [group, related, labels.get(kind, kind), str(len(changes[(row, arguments.corners[0])]))]
    for corner in arguments.corners:
        values = changes.get((row, corner), [])
        worst = max(values, key=abs)
        cells += [f"{worst:+.3f}", f"{sum(values) / len(values):+.3f}"]
        if abs(worst) >= abs(worst_overall[0]):
            worst_overall = (worst, (corner, *row))
    lines.append(line(cells))
lines.append(rule)
lines.append("")
pin_counts = ", ".join(f"{name} {counts.get((name, arguments.corners[0]), 0)}" for name, _ in GROUPS)
lines.append(f"Pins by group: {pin_counts}.")
arc_total = sum(len(values) for (row, corner), values in changes.items() if corner == arguments.corners[0])
lines.append(f"Every pin and arc of each model is in the other, {arc_total} arcs a corner.")
if worst_overall[1]:
    corner, group, related, kind = worst_overall[1]
    lines.append(f"Largest change {worst_overall[0] * 1000:+.2f} ps ({group}, {related}, {labels.get(kind, kind)}, {corner}).")

Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.report).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"PASS pins and arcs equal in both models at {', '.join(arguments.corners)}, table in {arguments.report}")
