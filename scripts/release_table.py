#!/usr/bin/env python3
"""Before-and-after table of two sign-off reports, in reStructuredText.

    release_table.py --before NAME=report.json --after NAME=report.json

Every figure named below must be in both reports; a missing one stops the
table with an error.
"""
import argparse
import json
import sys

FIGURES = [
    ("clock period, ns", "period_ns", "{:.2f}"),
    ("setup, func SS, ps", "setup_slack_func_SS_ns", "ps"),
    ("setup, func TT, ps", "setup_slack_func_TT_ns", "ps"),
    ("setup, func FF, ps", "setup_slack_func_FF_ns", "ps"),
    ("setup, shift SS, ps", "setup_slack_shift_SS_ns", "ps"),
    ("hold, func SS, ps", "hold_slack_func_SS_ns", "ps"),
    ("hold, func TT, ps", "hold_slack_func_TT_ns", "ps"),
    ("hold, func FF, ps", "hold_slack_func_FF_ns", "ps"),
    ("hold, shift FF, ps", "hold_slack_shift_FF_ns", "ps"),
    ("power, mW", "power_mw", "{:.1f}"),
    ("SRAM power, mW", "macro_power_mw", "{:.1f}"),
    ("clock power, mW", "clock_power_mw", "{:.1f}"),
    ("leakage, mW", "leakage_power_mw", "{:.2f}"),
    ("static drop, worst rail, %", "ir_drop_pct", "{:.2f}"),
    ("cells after synthesis", "synth_cells", "{:,.0f}"),
    ("placed cells", "placed_cells", "{:,.0f}"),
    ("cell area, um2", "cell_area_um2", "{:,.0f}"),
    ("utilisation, %", "utilisation_pct", "{:.1f}"),
    ("wire length, um", "wire_length_um", "{:,.0f}"),
    ("vias", "vias", "{:,.0f}"),
    ("die area, um2", "die_area_um2", "{:,.0f}"),
]


def value(text, fmt):
    if fmt == "ps":
        return f"{text * 1000:+.1f}"
    return fmt.format(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()
    columns = []
    for item in (args.before, args.after):
        name, path = item.split("=", 1)
        with open(path) as handle:
            columns.append((name, json.load(handle)["figures"]))
    rows = [("Figure", columns[0][0], columns[1][0])]
    for label, key, fmt in FIGURES:
        missing = [name for name, figures in columns if key not in figures]
        if missing:
            sys.exit(f"release table: {key} is not in the report of {', '.join(missing)}")
        rows.append((label, *(value(figures[key], fmt) for _, figures in columns)))
    widths = [max(len(row[i]) for row in rows) for i in range(3)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(rows):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)


if __name__ == "__main__":
    main()
