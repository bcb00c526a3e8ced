#!/usr/bin/env python3

import argparse
import collections
import json

from layout_units import Layout, rst_table, unit_order, write_output

GROUPS = ["clock", "sequential", "combinational", "macro"]


def read_instances(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise SystemExit(f"power_units: FAIL, {path} has no instance, cell and total_w columns")
        column = header.index("total_w")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[0]] = (fields[1], float(fields[column]))
            except (IndexError, ValueError):
                raise SystemExit(f"power_units: FAIL, unparsed line {number} of {path}")
    if not power:
        raise SystemExit(f"power_units: FAIL, no instances in {path}")
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("layout")
    parser.add_argument("instances")
    parser.add_argument("--report", help="sign-off report.json, whose power figures are set beside")
    parser.add_argument("--out")
    args = parser.parse_args()

    layout = Layout(args.netlist, args.layout)
    power = read_instances(args.instances)
    clock = layout.clock_cells(layout.clock_nets())

    # GROUPS
    # A cell whose output carries a clock is a clock cell, before it is a register or a gate.
    missing = [name for name in layout.role if name not in power]
    if missing:
        raise SystemExit(f"power_units: FAIL, {len(missing)} placed cells have no power, {missing[0]} first")
    milliwatts = collections.defaultdict(collections.Counter)
    for name, (cell, watts) in power.items():
        if name not in layout.masters:
            raise SystemExit(f"power_units: FAIL, {name} is in the power table and not in the layout")
        if layout.masters[name] != cell:
            raise SystemExit(f"power_units: FAIL, {name} is {cell} in the power table and "
                             f"{layout.masters[name]} in the layout")
        role = layout.role.get(name)
        if role is None:
            unit, group = "fill", "combinational"
        elif role == "macro":
            unit, group = layout.unit[name], "macro"
        elif name in clock:
            unit, group = layout.unit[name], "clock"
        elif role == "register":
            unit, group = layout.unit[name], "sequential"
        else:
            unit, group = layout.unit[name], "combinational"
        milliwatts[unit][group] += 1000 * watts

    # TABLE
    rows = []
    totals = collections.Counter()
    for unit in sorted(milliwatts, key=lambda unit: unit_order(unit) if unit != "fill" else (99,)):
        row = milliwatts[unit]
        totals.update(row)
        rows.append([unit] + [f"{row[group]:.3f}" for group in GROUPS] + [f"{sum(row.values()):.3f}"])
    total = sum(totals.values())
    rows.append(["total"] + [f"{totals[group]:.2f}" for group in GROUPS] + [f"{total:.2f}"])
    if args.report:
        with open(args.report) as report:
            figures = json.load(report)["figures"]
        try:
            signoff = [figures[f"{group}_power_mw"] for group in GROUPS] + [figures["power_mw"]]
        except KeyError as missing_figure:
            raise SystemExit(f"power_units: FAIL, {args.report} has no figure {missing_figure}")
        rows.append(["sign-off report"] + [f"{value:.2f}" for value in signoff])
        if abs(signoff[-1] - total) > 0.005:
            raise SystemExit(f"power_units: FAIL, the instances add up to {total:.3f} mW and the "
                             f"report gives {signoff[-1]:.3f} mW")
    text = "Power by unit and group (mW)\n\n" + rst_table(["unit"] + GROUPS + ["total"], rows)
    write_output(text, args.out)
    print(f"power_units: PASS, {total:.2f} mW in {len(power):,} instances")


if __name__ == "__main__":
    main()
