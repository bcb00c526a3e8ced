#!/usr/bin/env python3

import argparse
import collections

from layout_units import KINDS, Layout, rst_table, unit_order, write_output

COLUMNS = [
    ("registers", ["registers"]),
    ("enable muxes", ["enable muxes"]),
    ("queue adds", ["queue entry add", "queue take select", "queue group add"]),
    ("queue keys", ["queue key compare", "queue key load"]),
    ("queue control", ["queue allocation", "queue issue"]),
    ("repair buffers", ["timing repair buffers"]),
    ("slew, wire buffers", ["slew, load, fanout and wire buffers"]),
    ("hold cells", ["hold and delay cells"]),
    ("ties", ["ties"]),
    ("clock cells", ["clock cells"]),
    ("other", ["other logic", "restructured gates", "port buffers", "antenna diodes"]),
    ("spares", ["spare cells"]),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("layout")
    parser.add_argument("--out")
    args = parser.parse_args()

    layout = Layout(args.netlist, args.layout)
    kinds = layout.kinds()
    if set(kinds.values()) - set(KINDS) - {"SRAMs"}:
        raise SystemExit(f"unit_areas: FAIL, kinds without a column: {set(kinds.values()) - set(KINDS)}")

    # SUMS
    area = collections.defaultdict(collections.Counter)
    cells = collections.Counter()
    kind_cells = collections.Counter()
    kind_area = collections.Counter()
    for name, kind in kinds.items():
        if kind == "SRAMs":
            continue
        unit = layout.unit[name]
        area[unit][kind] += layout.area(name)
        cells[unit] += 1
        kind_cells[kind] += 1
        kind_area[kind] += layout.area(name)
    total = sum(kind_area.values())

    # BY UNIT
    headers = ["unit", "cells", "area um2"] + [title for title, _ in COLUMNS]
    rows = []
    for unit in sorted(area, key=unit_order):
        row = [unit, f"{cells[unit]:,}", f"{sum(area[unit].values()):,.0f}"]
        row += [f"{sum(area[unit][kind] for kind in members):,.0f}" for _, members in COLUMNS]
        rows.append(row)
    rows.append(["total", f"{sum(cells.values()):,}", f"{total:,.0f}"]
                + [f"{sum(kind_area[kind] for kind in members):,.0f}" for _, members in COLUMNS])
    text = "Standard-cell area by unit (um2)\n\n" + rst_table(headers, rows)

    # BY KIND
    rows = [[kind, f"{kind_cells[kind]:,}", f"{kind_area[kind]:,.0f}", f"{100 * kind_area[kind] / total:.1f}"]
            for kind in KINDS]
    rows.append(["total", f"{sum(kind_cells.values()):,}", f"{total:,.0f}", "100.0"])
    text += "\nStandard-cell area by kind\n\n" + rst_table(["kind", "cells", "area um2", "%"], rows)

    # HOW THE CELLS WERE PLACED IN UNITS
    text += "\nUnits of combinational cells: " + ", ".join(
        f"{reason} {count:,}" for reason, count in layout.assigned_by.most_common()) + "\n"
    text += "Registers with an enable: " + ", ".join(
        f"{reason} {count:,}" for reason, count in layout.mux_registers.most_common()) + "\n"
    if layout.restructured_queue:
        text += "Restructured gates of the queue structures: " + ", ".join(
            f"{kind} {count:,}" for kind, count in layout.restructured_queue.most_common()) + "\n"
    write_output(text, args.out)
    print(f"unit_areas: PASS, {sum(cells.values()):,} cells of {total:,.1f} um2 in {len(area)} units")


if __name__ == "__main__":
    main()
