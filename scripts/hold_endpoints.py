#!/usr/bin/env python3

import argparse
import collections

from layout_units import Layout, rst_table, write_output

CLASSES = ["SRAM input pins", "AXI", "shift", "other"]


def axi_port(port):
    return port.startswith("axi_") and port not in ("axi_aclk", "axi_aresetn")


def from_axi(layout, carried, name):
    for source, pin in layout.startpoints(name):
        if source == "PIN":
            if axi_port(pin):
                return True
        elif layout.role[source] == "register" and layout.register_clock(source, carried) == "axi_aclk":
            return True
    return False


# Each cell is traced forward to the register, SRAM and port pins that it reaches, and takes the
# first class that one of them gives.
def hold_class(layout, carried, name):
    ends = layout.endpoints(name)
    if not ends:
        raise SystemExit(f"hold_endpoints: FAIL, {name} reaches no register, SRAM or port")
    reasons = set()
    for instance, pin in ends:
        if instance == "PIN":
            if axi_port(pin):
                reasons.add(("AXI", "axi_* output ports"))
            elif pin.startswith("scan_out"):
                reasons.add(("shift", "scan_out ports"))
            else:
                reasons.add(("other", f"{pin.split('_')[0]}_* output ports"))
            continue
        role = layout.role[instance]
        if role == "macro":
            reasons.add(("SRAM input pins", "SRAM input pins"))
        elif role == "register" and pin in ("SCD", "SCE"):
            reasons.add(("shift", f"scan {'data' if pin == 'SCD' else 'enable'} pins"))
        elif role == "register" and pin == "D":
            if layout.register_clock(instance, carried) == "axi_aclk":
                reasons.add(("AXI", "D pins of axi_aclk registers"))
            elif from_axi(layout, carried, name):
                reasons.add(("AXI", "D pins of clk registers fed from the axi_aclk side"))
            else:
                reasons.add(("other", "D pins of clk registers"))
        elif role in ("register", "gate"):
            reasons.add(("other", f"{pin} pins"))
        else:
            raise SystemExit(f"hold_endpoints: FAIL, {name} ends at {instance} {pin}, of no known class")
    for kind in CLASSES:
        chosen = sorted(reason for reason in reasons if reason[0] == kind)
        if chosen:
            break
    detail = " and ".join(reason[1] for reason in chosen)
    if len({reason[0] for reason in reasons}) > 1:
        detail += " (and other endpoints)"
    return kind, detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("layout")
    parser.add_argument("--out")
    args = parser.parse_args()

    layout = Layout(args.netlist, args.layout)
    carried = layout.clock_nets()
    holds = [name for name in layout.role
             if layout.added(name) and layout.flow_kind(name) == "hold and delay cells"]

    cells = collections.Counter()
    area = collections.Counter()
    for name in holds:
        kind, detail = hold_class(layout, carried, name)
        cells[kind, detail] += 1
        area[kind, detail] += layout.area(name)

    rows = []
    for kind in CLASSES:
        rows.append([kind, f"{sum(count for key, count in cells.items() if key[0] == kind):,}",
                     f"{sum(value for key, value in area.items() if key[0] == kind):,.0f}"])
        for key in sorted((key for key in cells if key[0] == kind), key=lambda key: -cells[key]):
            rows.append([f"  {key[1]}", f"{cells[key]:,}", f"{area[key]:,.0f}"])
    rows.append(["total", f"{sum(cells.values()):,}", f"{sum(area.values()):,.0f}"])
    text = "Hold and delay cells by endpoint\n\n" + rst_table(["endpoint", "cells", "area um2"], rows)
    write_output(text, args.out)
    print(f"hold_endpoints: PASS, {sum(cells.values()):,} hold and delay cells")


if __name__ == "__main__":
    main()
