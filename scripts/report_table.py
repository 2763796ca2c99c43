#!/usr/bin/env python3
"""Figures of sign-off runs side by side, as an RST list-table, from the report.json that `signoff run` writes.

    python3 scripts/report_table.py LABEL=build/signoff/NAME/report.json [LABEL=...] > table.rst

Each column is one run. A figure that a report lacks is printed as "missing", never as zero. The run records
in runs/ include the tables that this script wrote, and say so.
"""
import json
import sys


def corners(figures):
    """(mode, corner) pairs in the order of the report's setup figures."""
    pairs = []
    for key in figures:
        if key.startswith("setup_slack_") and key.endswith("_ns") and key != "setup_slack_ns":
            mode, corner = key[len("setup_slack_"):-len("_ns")].split("_", 1)
            pairs.append((mode, corner))
    return pairs


def number(value, scale=1.0, digits=1, thousands=True):
    if value is None:
        return "missing"
    value *= scale
    text = f"{value:,.{digits}f}" if thousands else f"{value:.{digits}f}"
    return text


def signed(value, scale, digits):
    if value is None:
        return "missing"
    return f"{value * scale:+.{digits}f}"


def rows(figures, unit_ps):
    # slacks in ps on ASAP7 (1 ns period), ns elsewhere
    scale, digits, unit = (1000.0, 2, "ps") if unit_ps else (1.0, 3, "ns")
    out = []
    for mode, corner in corners(figures):
        setup = figures.get(f"setup_slack_{mode}_{corner}_ns")
        hold = figures.get(f"hold_slack_{mode}_{corner}_ns")
        out.append((f"setup / hold, {mode}, {corner}",
                    f"{signed(setup, scale, digits)} / {signed(hold, scale, digits)} {unit}"))
    out += [
        ("clock insertion, mean at the registers (slowest corner)",
         number(figures.get("clock_latency_ns"), scale, digits) + f" {unit}"),
        ("clock skew / port skew", number(figures.get("clock_skew_ns"), scale, digits) + " / "
         + number(figures.get("port_skew_ns"), scale, digits) + f" {unit}"),
        ("clock slew at the registers", number(figures.get("clock_slew_ps"), 1.0, 1) + " ps"),
        ("static drop", number(figures.get("ir_drop_pct"), 1.0, 2) + " % ("
         + number(figures.get("ir_drop_mv"), 1.0, 2) + " mV)"),
        ("power (typical, workload)", number(figures.get("power_mw"), 1.0, 2) + " mW"),
        ("synthesized cells", number(figures.get("synth_cells"), 1.0, 0)),
        ("placed cells", number(figures.get("placed_cells"), 1.0, 0)),
        ("cell area", number(figures.get("cell_area_um2"), 1.0, 1) + " um2"),
        ("die", number(figures.get("die_width_um"), 1.0, 3) + " x " + number(figures.get("die_height_um"), 1.0, 3)
         + " um, " + number(figures.get("die_area_um2"), 1.0, 1) + " um2"),
        ("utilization of the core", number(figures.get("utilisation_pct"), 1.0, 2) + " %"),
        ("wire length", number(figures.get("wire_length_um"), 1.0, 0) + " um"),
        ("router violations / DRC of the GDS", number(figures.get("router_violations"), 1.0, 0) + " / "
         + number(figures.get("drc_violations"), 1.0, 0)),
    ]
    return out


def main(arguments):
    if not arguments:
        sys.exit(__doc__)
    columns = []
    for argument in arguments:
        label, _, path = argument.partition("=")
        with open(path) as file:
            report = json.load(file)
        figures = report["figures"]
        columns.append((label, report.get("verdict"), rows(figures, figures.get("period_ns", 0) <= 1.0)))
    names = [name for name, _ in columns[0][2]]
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Figure")
    for label, _, _ in columns:
        print(f"     - {label}")
    for index, name in enumerate(names):
        print(f"   * - {name}")
        for _, _, values in columns:
            value = dict(values).get(name, "missing")
            print(f"     - {value}")


if __name__ == "__main__":
    main(sys.argv[1:])
