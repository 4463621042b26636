# ============================================================================
# derate_table.py
# Port figures with and without the sign-off derates
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

KINDS = ["setup", "hold", "clock_out_max", "clock_out_min"]


def read_figures(path):
    if not Path(path).is_file():
        sys.exit(f"FAIL {path} missing")
    figures = {}
    for line in Path(path).read_text().splitlines():
        if line.strip():
            kind, port, clock, edge, value = line.split("\t")
            figures[(kind, port, clock, edge)] = float(value)
    if not figures:
        sys.exit(f"FAIL {path} holds no figures")
    return figures


def group(port):
    return re.sub(r"\[\d+\]$", "", port)


def span(values):
    return f"{min(values):8.3f} to {max(values):8.3f}"


parser = argparse.ArgumentParser()
parser.add_argument("--flat", required=True, help="flat timing without derates, path with CORNER")
parser.add_argument("--derated", required=True, help="flat timing with derates, path with CORNER")
parser.add_argument("--model", required=True, help="model timing with derates, path with CORNER")
parser.add_argument("--report", required=True)
parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
arguments = parser.parse_args()

lines = ["Port figures in ns: flat without derates, flat with them, and the model with them",
         "(effect = flat derated - flat, residual = model derated - flat derated)", ""]
header = f"{'corner':<6} {'figure':<14} {'ports':<15} {'clock':<8} {'count':>5}  " \
         f"{'flat':>20}  {'effect':>20}  {'residual':>20}"

for corner in arguments.corners:
    flat = read_figures(arguments.flat.replace("CORNER", corner))
    derated = read_figures(arguments.derated.replace("CORNER", corner))
    model = read_figures(arguments.model.replace("CORNER", corner))
    if set(flat) != set(derated) or set(flat) != set(model):
        sys.exit(f"FAIL {corner}: the three sets of figures name different ports, clocks or edges")

    rows = {}
    for key in flat:
        kind, port, clock, _ = key
        rows.setdefault((kind, group(port), clock), []).append(key)

    lines.append(header)
    for kind in KINDS:
        for (row_kind, name, clock), keys in sorted(rows.items()):
            if row_kind != kind:
                continue
            effect = [derated[key] - flat[key] for key in keys]
            residual = [model[key] - derated[key] for key in keys]
            lines.append(f"{corner:<6} {kind:<14} {name:<15} {clock:<8} {len(keys):>5}  "
                         f"{span([flat[key] for key in keys])}  {span(effect)}  {span(residual)}")
    lines.append("")

    # Largest effect of each kind, as an example arc
    for kind in KINDS:
        keys = [key for key in flat if key[0] == kind]
        key = max(keys, key=lambda item: abs(derated[item] - flat[item]))
        lines.append(f"{corner} {kind} largest effect: {key[1]} {key[2]} {key[3]}, "
                     f"flat {flat[key]:.4f}, derated {derated[key]:.4f}, model derated {model[key]:.4f}")
    lines.append("")

Path(arguments.report).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
