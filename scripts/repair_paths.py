#!/usr/bin/env python3

import argparse
import collections

from layout_units import Layout, port_unit, register_field, rst_table, write_output

TYPES = [
    ("lane[", "lane"), ("xbar", "crossbar"), ("u_queue", "queue"), ("u_bank", "bank"),
    ("sequencer", "sequencer"), ("drain", "drain"), ("axi", "AXI"), ("reset", "reset synchronizers"),
    ("ports", "ports"), ("shared", "shared"),
]


def unit_type(unit):
    for marker, name in TYPES:
        if marker in unit:
            return name
    raise SystemExit(f"repair_paths: FAIL, unit {unit} has no type")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("layout")
    parser.add_argument("--out")
    args = parser.parse_args()

    layout = Layout(args.netlist, args.layout)
    repair = [name for name in layout.role
              if layout.added(name) and layout.flow_kind(name) == "timing repair buffers"]

    def unit_of(end):
        return port_unit(end[1]) if end[0] == "PIN" else layout.unit[end[0]]

    def driver_of(source):
        if source[0] != "PIN" and layout.role[source[0]] == "tie":
            return "tie"
        if source[0] == "PIN" and port_unit(source[1]) == "ports":
            return source[1].split("[")[0]
        return unit_type(unit_of(source))

    # Each buffer is charged to the path from the cell that drives its buffer chain to the cells
    # that the chain reaches.
    kinds = layout.kinds()
    cells = collections.Counter()
    area = collections.Counter()
    queue_cells = collections.Counter()
    queue_area = collections.Counter()
    for name in repair:
        source, _ = layout.source_through_buffers(next(iter(layout.inputs[name].values())))
        ends, _ = layout.loads_through_buffers(name)
        if source is None:
            raise SystemExit(f"repair_paths: FAIL, {name} has no driver")
        driver = unit_of(source)
        if source[0] != "PIN" and layout.role[source[0]] == "tie":
            driver = "tie"
        others = {unit_type(unit_of(end)) for end in ends if unit_of(end) != driver}
        if not ends:
            path = "no load, left by repair"
        elif not others:
            path = f"within {driver_of(source)}"
        elif len(others) == 1:
            path = f"{driver_of(source)} to {next(iter(others))}"
        else:
            path = f"{driver_of(source)} to several units"
        cells[path] += 1
        area[path] += layout.area(name)
        if "queue" in path and source[0] != "PIN":
            kind = f"{path}, from {kinds[source[0]]}"
            if kinds[source[0]] == "registers":
                kind += f" ({register_field(source[0])})"
            queue_cells[kind] += 1
            queue_area[kind] += layout.area(name)

    total = sum(area.values())
    rows = []
    for path, count in cells.most_common():
        rows.append([path, f"{count:,}", f"{area[path]:,.0f}", f"{100 * area[path] / total:.1f}"])
    rows.append(["total", f"{sum(cells.values()):,}", f"{total:,.0f}", "100.0"])
    text = "Timing repair buffers and inverters by path\n\n"
    text += rst_table(["path (driver to loads)", "cells", "area um2", "%"], rows)

    rows = [[kind, f"{count:,}", f"{queue_area[kind]:,.0f}"] for kind, count in queue_cells.most_common()]
    text += "\nRepair on paths that touch a queue, by the kind of the driving cell\n\n"
    text += rst_table(["path and driver", "cells", "area um2"], rows)
    write_output(text, args.out)
    print(f"repair_paths: PASS, {sum(cells.values()):,} repair cells of {total:,.1f} um2")


if __name__ == "__main__":
    main()
