#!/usr/bin/env python3
"""Print a before-and-after table of two sign-off runs (report.json) as reStructuredText."""
import argparse
import json
import sys

ROWS = [
    ("Setup, func, slow / fast (ns)", ["setup_slack_func_slow_1p08V_125C_ns", "setup_slack_func_fast_1p32V_m40C_ns"]),
    ("Hold, func, slow / fast (ns)", ["hold_slack_func_slow_1p08V_125C_ns", "hold_slack_func_fast_1p32V_m40C_ns"]),
    ("Setup, shift, slow / fast (ns)",
     ["setup_slack_shift_slow_1p08V_125C_ns", "setup_slack_shift_fast_1p32V_m40C_ns"]),
    ("Hold, shift, slow / fast (ns)", ["hold_slack_shift_slow_1p08V_125C_ns", "hold_slack_shift_fast_1p32V_m40C_ns"]),
    ("Clock latency, slow; skew (ns)", ["clock_latency_ns", "clock_skew_ns"]),
    ("Router violations; DRC markers", ["router_violations", "drc_violations"]),
    ("Crossings; timed endpoints", ["crossings", "timed_endpoints"]),
    ("IR drop (mV; %)", ["ir_drop_mv", "ir_drop_pct"]),
    ("Power on the workload (mW)", ["power_mw"]),
    ("Wire length (um); vias", ["wire_length_um", "vias"]),
    ("Placed cells; logic cells", ["placed_cells", "logic_cells"]),
    ("Cells added, removed, resized, moved", ["cells_added", "cells_removed", "cells_resized", "cells_moved"]),
    ("Nets rerouted", ["nets_rerouted"]),
]


def value(figures, name):
    if name not in figures:
        return "-"
    number = figures[name]
    if isinstance(number, (int, float)) and float(number).is_integer():
        return f"{int(number):,}"
    if isinstance(number, float):
        return f"{number:,.0f}" if abs(number) >= 1000 else f"{number:.3f}"
    return str(number)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="report.json of the first run")
    parser.add_argument("after", help="report.json of the second run")
    parser.add_argument("--labels", nargs=2, default=["before", "after"])
    args = parser.parse_args()
    reports = []
    for path in (args.before, args.after):
        try:
            with open(path) as stream:
                reports.append(json.load(stream))
        except (OSError, ValueError) as error:
            print(f"compare_signoff: cannot read {path}: {error}", file=sys.stderr)
            return 2
    checks = [{name: check.get("status") for name, check in report["checks"].items()} for report in reports]
    rows = [("Figure", args.labels[0], args.labels[1])]
    for label, names in ROWS:
        cells = [" / ".join(value(report["figures"], name) for name in names) for report in reports]
        rows.append((label, *cells))
    for name in ("slack", "electrical", "drc", "lvs", "antenna", "equiv", "rtl", "gatesim", "frozen", "goals", "ir",
                 "power"):
        rows.append((f"check {name}", *(status.get(name, "-") for status in checks)))
    rows.append(("Verdict", *(report["verdict"] for report in reports)))
    widths = [max(len(row[column]) for row in rows) for column in range(3)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(rows):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
