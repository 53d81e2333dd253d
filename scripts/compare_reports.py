#!/usr/bin/env python3
"""Figures of a start and a final sign-off report side by side, as an RST table."""

import json
import sys

FIGURES = (
    ("setup slack, func, slow (ns)", "setup_slack_func_slow_1p08V_125C_ns", "{:+.3f}"),
    ("hold slack, worst (ns)", "hold_slack_ns", "{:+.3f}"),
    ("hold slack, func, fast (ns)", "hold_slack_func_fast_1p32V_m40C_ns", "{:+.3f}"),
    ("clock skew, slow (ns)", "clock_skew_ns", "{:.3f}"),
    ("port skew, slow (ns)", "port_skew_ns", "{:.3f}"),
    ("clock latency, slow (ns)", "clock_latency_ns", "{:.3f}"),
    ("placed cells", "placed_cells", "{:,.0f}"),
    ("cell area (um2)", "cell_area_um2", "{:,.0f}"),
    ("wire length (um)", "wire_length_um", "{:,.0f}"),
    ("power at the workload (mW)", "power_mw", "{:.3f}"),
    ("clock network power (mW)", "clock_power_mw", "{:.3f}"),
    ("leakage (uW)", "leakage_power_mw", "{:.3f}"),
    ("static IR drop (%)", "ir_drop_pct", "{:.3f}"),
)


def figures(path):
    report = json.load(open(path))
    values = dict(report["figures"])
    for check in report["checks"].values():
        if isinstance(check, dict):
            for name, entry in check.get("figures", {}).items():
                values.setdefault(name, entry["value"] if isinstance(entry, dict) else entry)
    return report["name"], report["verdict"], values


def main():
    if len(sys.argv) != 3:
        print("usage: compare_reports.py START_REPORT.json FINAL_REPORT.json")
        return 2
    try:
        runs = [figures(path) for path in sys.argv[1:]]
    except (OSError, KeyError, ValueError) as error:
        print(f"compare_reports: {error!r}")
        return 1
    rows = []
    missing = []
    for label, key, form in FIGURES:
        cells = []
        for name, _, values in runs:
            if key not in values:
                missing.append(f"{name}: {key}")
                cells.append("none")
                continue
            value = values[key] * (1000.0 if key == "leakage_power_mw" else 1.0)
            cells.append(form.format(value))
        rows.append((label, *cells))
    header = ("figure", runs[0][0], runs[1][0])
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(3)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip())
    print(rule)
    print(f"verdicts: {runs[0][0]} {runs[0][1]}, {runs[1][0]} {runs[1][1]}")
    if missing:
        print("compare_reports: no figure " + ", ".join(missing))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
