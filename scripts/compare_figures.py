#!/usr/bin/env python3
# ============================================================================
# compare_figures.py
# Sign-off figures of two runs side by side
# ============================================================================

import argparse
import json
import sys
from pathlib import Path

# Figure, label, unit, digits
FIGURES = [
    ("power_mw",                               "Power on the workload",             "mW", 2),
    ("internal_power_mw",                      "Internal",                          "mW", 2),
    ("switching_power_mw",                     "Switching",                         "mW", 2),
    ("leakage_power_mw",                       "Leakage",                           "mW", 3),
    ("sequential_power_mw",                    "Sequential",                        "mW", 2),
    ("combinational_power_mw",                 "Combinational",                     "mW", 2),
    ("clock_power_mw",                         "Clock network",                     "mW", 2),
    ("macro_power_mw",                         "SRAMs",                             "mW", 2),
    ("placed_cells",                           "Placed cells, fill excluded",       "",   0),
    ("registers",                              "Registers",                         "",   0),
    ("utilisation_pct",                        "Utilization",                       "%",  1),
    ("wire_length_um",                         "Signal wire",                       "um", 0),
    ("setup_slack_func_slow_1p08V_125C_ns",    "Setup, func, slow",                 "ns", 4),
    ("setup_slack_func_typ_1p20V_25C_ns",      "Setup, func, typical",              "ns", 3),
    ("setup_slack_func_fast_1p32V_m40C_ns",    "Setup, func, fast",                 "ns", 3),
    ("setup_slack_shift_slow_1p08V_125C_ns",   "Setup, shift, slow",                "ns", 3),
    ("hold_slack_func_slow_1p08V_125C_ns",     "Hold, func, slow",                  "ns", 3),
    ("hold_slack_func_typ_1p20V_25C_ns",       "Hold, func, typical",               "ns", 3),
    ("hold_slack_func_fast_1p32V_m40C_ns",     "Hold, func, fast",                  "ns", 3),
    ("hold_slack_shift_fast_1p32V_m40C_ns",    "Hold, shift, fast",                 "ns", 3),
    ("clock_arrival_clk_dsp_func_slow_1p08V_125C_ns", "clk_dsp mean insertion, slow", "ns", 3),
    ("clock_arrival_clk_dsp_func_fast_1p32V_m40C_ns", "clk_dsp mean insertion, fast", "ns", 3),
    ("clock_slew_ps",                          "Clock-pin slew, typical",           "ps", 1),
    ("port_skew_ns",                           "Port registers from the mean",      "ns", 3),
    ("ir_drop_pct",                            "Static IR drop",                    "%",  2),
]


def read(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL  {path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        sys.exit(f"FAIL  {path} has no figures")
    return figures


def text(value, digits):
    return f"{value:,.{digits}f}" if digits else f"{round(value):,}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="report.json of the earlier run")
    parser.add_argument("after", help="report.json of the later run")
    parser.add_argument("--names", nargs=2, default=["before", "after"])
    options = parser.parse_args()

    before, after = read(options.before), read(options.after)
    missing = [name for name, *_ in FIGURES if name not in before or name not in after]
    if missing:
        sys.exit(f"FAIL  figures missing from a report: {', '.join(missing)}")

    rows = []
    for name, label, unit, digits in FIGURES:
        old, new = before[name], after[name]
        change = new - old
        sign = "+" if change > 0 else ""
        rows.append((f"{label}{', ' + unit if unit else ''}", text(old, digits), text(new, digits),
                     sign + text(change, digits)))

    widths = [max(len(row[column]) for row in rows + [("Figure", *options.names, "Change")]) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(title.ljust(width) for title, width in zip(("Figure", *options.names, "Change"), widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
