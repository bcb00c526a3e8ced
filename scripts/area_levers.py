#!/usr/bin/env python3

import argparse
import collections
import math
import re

from hold_endpoints import hold_class
from layout_units import Layout, rst_table, write_output

GATE = "sg13g2_slgcp_1"
TREE_BUFFER = "sg13g2_buf_2"


def tree_cells(loads, fanout):
    count = 0
    while loads > 1:
        loads = math.ceil(loads / fanout)
        count += loads
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("layout")
    parser.add_argument("--fanout", type=int, default=8, help="loads per shared tie or tree buffer, the "
                        "Liberty's default fanout limit")
    parser.add_argument("--goal", type=float, required=True, help="area that the levers must free, um2")
    parser.add_argument("--out")
    args = parser.parse_args()

    layout = Layout(args.netlist, args.layout)
    kinds = layout.kinds()
    area = layout.area
    library = layout.library
    gate_area = library[GATE]["area"]
    rows = []

    # ENABLE MUXES
    # The bits of one register word share its enable, so one gate per word replaces the word's
    # muxes wherever they are larger than the gate.
    words = collections.defaultdict(float)
    for cell, register in layout.enable_muxes().items():
        words[re.sub(r"(\[\d+\])?\$.*$", "", register)] += area(cell)
    gated = {word: value for word, value in words.items() if value > gate_area}
    mux_area = sum(words.values())
    mux_free = sum(gated.values()) - gate_area * len(gated)
    rows.append(["enable muxes that a clock gate replaces", f"{mux_area:,.0f}", f"{mux_free:,.0f}",
                 f"{len(gated):,} of {len(words):,} register words get a gate of {gate_area:.1f} um2"])

    # GATES OF THE POWER LEVERS
    # One gate per queue entry, per held total and per crossbar slot. An entry's gate takes the
    # place of the gates that its event and row words get above.
    power_gates = set()
    for name, role in layout.role.items():
        if role != "register":
            continue
        entry = re.fullmatch(r"(bank\[\d+\]\.u_queue)\.entry_\w+\[(\d+)\]\[\d+\]\$.*", name)
        total = re.fullmatch(r"(bank\[\d+\]\.u_queue)\.held_total\[(\d+)\]\[\d+\]\$.*", name)
        stage = re.fullmatch(r"u_xbar\.(xb_value|xb_row|xb_event)\[(\d+)\]\$.*", name)
        if entry:
            power_gates.add(("entry", entry[1], entry[2]))
        elif total:
            power_gates.add(("total", total[1], total[2]))
        elif stage:
            widths = {"xb_value": 16, "xb_row": 5, "xb_event": 8}
            power_gates.add(("slot", int(stage[2]) // widths[stage[1]]))
    merged = sum(1 for word in gated if re.fullmatch(r"bank\[\d+\]\.u_queue\.entry_(event|row)\[\d+\]", word))
    gates_free = (merged - len(power_gates)) * gate_area
    counts = collections.Counter(gate[0] for gate in power_gates)
    rows.append(["gates of the power levers", "", f"{gates_free:,.0f}",
                 f"{counts['entry']} entries, {counts['total']} held totals and {counts['slot']} crossbar slots; "
                 f"the entry gates take the place of {merged} word gates above"])

    # SHARED TIES
    ties = collections.Counter()
    for name, kind in kinds.items():
        if kind == "ties" and layout.added(name):
            ties[re.sub(r"_\d+$", "", name), layout.masters[name]] += 1
    tie_area = sum(count * library[master]["area"] for (_, master), count in ties.items())
    shared = sum(math.ceil(count / args.fanout) * library[master]["area"] for (_, master), count in ties.items())
    sram_ties = sum(ties.values())
    sram_shared = sum(math.ceil(count / args.fanout) for count in ties.values())
    rows.append(["shared ties at the SRAM constant pins", f"{tie_area:,.0f}", f"{tie_area - shared:,.0f}",
                 f"{sram_ties:,} ties become {sram_shared:,}, at most {args.fanout} pins each"])

    # REPAIR AT ITS CAUSE
    # Buffer trees that repair grew on a constant net and on scan_en are replaced by local ties and
    # by a planned tree of the same fanout.
    constant = collections.defaultdict(list)
    scan_enable = []
    for name, kind in kinds.items():
        if kind not in ("timing repair buffers", "slew, load, fanout and wire buffers"):
            continue
        source, _ = layout.source_through_buffers(next(iter(layout.inputs[name].values())))
        if source is None:
            raise SystemExit(f"area_levers: FAIL, {name} has no driver")
        if source[0] != "PIN" and layout.role[source[0]] == "tie":
            constant[source[0]].append(name)
        elif source == ("PIN", "scan_en"):
            scan_enable.append(name)
    constant_area = sum(area(name) for names in constant.values() for name in names)
    constant_pins = sum(len(layout.endpoints(tie)) for tie in constant)
    local_ties = sum(math.ceil(len(layout.endpoints(tie)) / args.fanout) * library[layout.masters[tie]]["area"]
                     for tie in constant)
    rows.append(["repair buffers on constant nets", f"{constant_area:,.0f}", f"{constant_area - local_ties:,.0f}",
                 f"{sum(map(len, constant.values())):,} buffers on {constant_pins:,} pins become "
                 f"{math.ceil(constant_pins / args.fanout):,} local ties"])
    scan_area = sum(area(name) for name in scan_enable)
    scan_pins = len(layout.net_endpoints("scan_en"))
    planned = tree_cells(scan_pins, args.fanout) * library[TREE_BUFFER]["area"]
    rows.append(["repair buffers on scan_en", f"{scan_area:,.0f}", f"{scan_area - planned:,.0f}",
                 f"{len(scan_enable):,} buffers to {scan_pins:,} pins become a tree of "
                 f"{tree_cells(scan_pins, args.fanout):,} {TREE_BUFFER}"])

    # HOLD CELLS
    # Hold at the AXI ports, the handshakes and the SRAM inputs stays. Scan data hold is needed
    # only on chain hops between clock leaves, so chains stitched leaf by leaf keep it in
    # proportion to their fewer hops across leaves (one per leaf).
    carried = layout.clock_nets()
    hold_area = collections.Counter()
    for name, kind in kinds.items():
        if kind == "hold and delay cells":
            hold_area[hold_class(layout, carried, name)[0]] += area(name)
    leaves = set()
    across = 0
    for name, role in layout.role.items():
        if role != "register":
            continue
        leaves.add(layout.inputs[name]["CLK"])
        source, _ = layout.source_through_buffers(layout.inputs[name]["SCD"])
        if source and source[0] != "PIN" and layout.role[source[0]] == "register" \
                and layout.inputs[source[0]]["CLK"] != layout.inputs[name]["CLK"]:
            across += 1
    chains = sum(1 for port in layout.ports if port.startswith("scan_in"))
    kept_share = (len(leaves) - chains) / across
    shift_free = hold_area["shift"] * (1 - kept_share)
    movable = hold_area["shift"] + hold_area["other"]
    rows.append(["hold cells not at AXI, handshakes or SRAM inputs", f"{movable:,.0f}", f"{shift_free:,.0f}",
                 f"scan data hold on {across:,} chain hops across clock leaves falls to "
                 f"{len(leaves) - chains:,} hops; other hold ({hold_area['other']:,.0f}) is left"])

    # QUEUE
    queue_kinds = ("queue entry add", "queue take select", "queue group add", "queue key compare")
    queue_area = sum(area(name) for name, kind in kinds.items() if kind in queue_kinds)
    queue_repair = sum(area(name) for name, kind in kinds.items()
                       if kind == "timing repair buffers" and layout.unit[name].endswith("u_queue"))
    others = mux_free + gates_free + (tie_area - shared) + (constant_area - local_ties) + (scan_area - planned) \
        + shift_free
    rows.insert(0, ["queue add and take structure", f"{queue_area + queue_repair:,.0f}",
                    f"{max(args.goal - others, 0):,.0f} (must)",
                    f"adds, takes and compares {queue_area:,.0f} and the queues' repair {queue_repair:,.0f}; "
                    "the rest of the goal"])
    rows.append(["total", "", f"{args.goal:,.0f}", f"goal; the other levers give {others:,.0f}"])

    text = "Area levers (um2)\n\n" + rst_table(["lever", "in the layout", "expected to free", "basis"], rows,
                                               left=(0, 3))
    write_output(text, args.out)
    print(f"area_levers: PASS, the levers other than the queue give {others:,.0f} of {args.goal:,.0f} um2")


if __name__ == "__main__":
    main()
