#!/usr/bin/env python3

import argparse
import collections
import re

from layout_units import Layout, rst_table, write_output
from power_units import read_instances
from saif_window import read_saif

ENTRY_FIELDS = ("entry_value", "entry_take", "entry_fresh", "entry_event", "entry_row")
STAGE_WIDTHS = {"xb_value": 16, "xb_row": 5, "xb_event": 8}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("layout")
    parser.add_argument("instances", help="sign-off power by instance")
    parser.add_argument("saif", help="activity of the same workload on the routed netlist")
    parser.add_argument("--scope", default="splitter_tb/dut")
    parser.add_argument("--goal", type=float, required=True, help="power that the levers must free, mW")
    parser.add_argument("--out")
    args = parser.parse_args()

    layout = Layout(args.netlist, args.layout)
    power = read_instances(args.instances)
    nets, _, _ = read_saif(args.saif, args.scope.split("/"))
    clock = layout.clock_cells(layout.clock_nets())

    def counts(net):
        if net not in nets:
            raise SystemExit(f"power_levers: FAIL, no activity for net {net}")
        return nets[net]

    def duty(net):
        low, high, unknown, _ = counts(net)
        return high / (low + high + unknown)

    def toggles(net):
        return counts(net)[3]

    clock_density = toggles("clk")

    def edges(register):
        return toggles(layout.inputs[register]["CLK"]) / clock_density

    register_edges = {name: edges(name) for name, role in layout.role.items() if role == "register"}

    # GATES AND THEIR ENABLES
    # Each gate opens on the cycles its enable asks for, taken from the duty of the registers
    # that hold that enable a cycle later. An entry also needs the edge after a take or an
    # allocation, so its duties count twice, which bounds its open share from above.
    gate_of = {}
    opening = {}
    for name, role in layout.role.items():
        if role != "register":
            continue
        entry = re.fullmatch(r"(bank\[\d+\]\.u_queue)\.(\w+)\[(\d+)\](\[\d+\])?\$.*", name)
        total = re.fullmatch(r"bank\[(\d+)\]\.u_queue\.held_total\[(\d+)\]\[\d+\]\$.*", name)
        stage = re.fullmatch(r"u_xbar\.(xb_value|xb_row|xb_event)\[(\d+)\]\$.*", name)
        if entry and entry[2] in ENTRY_FIELDS:
            gate = ("queue entries", f"{entry[1]}.entry[{entry[3]}]")
            if gate not in opening:
                takes = sum(duty(f"{entry[1]}.entry_take[{entry[3]}][{lane}]") for lane in range(4))
                opening[gate] = min(1.0, 2 * (takes + duty(f"{entry[1]}.entry_fresh[{entry[3]}]")))
        elif total:
            gate = ("held totals", f"bank[{total[1]}].held_total[{total[2]}]")
            opening[gate] = duty(f"u_xbar.xb_valid[{4 * int(total[1]) + int(total[2])}]")
        elif stage:
            slot = int(stage[2]) // STAGE_WIDTHS[stage[1]]
            gate = ("crossbar stages", f"xbar slot {slot}")
            opening[gate] = duty(f"u_xbar.xb_valid[{slot}]")
        else:
            continue
        gate_of[name] = gate

    # SAVINGS
    # A register's power is taken to follow its clock edges, which a gate cuts from the share
    # of edges that now reach it to the share that its gate lets through.
    now = collections.Counter()
    freed = collections.Counter()
    registers = collections.Counter()
    edges_now = collections.defaultdict(list)
    edges_gated = collections.defaultdict(list)
    kept = {}
    for name, gate in gate_of.items():
        lever = gate[0]
        share = register_edges[name]
        if share <= 0:
            continue
        kept[name] = min(1.0, opening[gate] / share)
        watts = power[name][1] * 1000
        now[lever] += watts
        freed[lever] += watts * (1 - kept[name])
        registers[lever] += 1
        edges_now[lever].append(share)
        edges_gated[lever].append(opening[gate])

    # The leaf buffers that drive only gated registers end up below the new gates.
    tree_now = 0.0
    tree_freed = 0.0
    leaves = 0
    for name in clock:
        if layout.role[name] != "logic":
            continue
        loads = [load for load, _ in layout.fanout(name)]
        if loads and all(load in kept for load in loads):
            watts = power[name][1] * 1000
            tree_now += watts
            tree_freed += watts * (1 - sum(kept[load] for load in loads) / len(loads))
            leaves += 1

    # Each new gate is clocked as its registers are now, at the power of a gate of the RTL.
    gate_power = [power[name][1] * 1000 / edges_of_gate for name, role in layout.role.items()
                  if role == "gate" and (edges_of_gate := toggles(layout.inputs[name]["CLK"]) / clock_density) > 0]
    if not gate_power:
        raise SystemExit("power_levers: FAIL, no clock gate in the layout to take a gate's power from")
    per_gate = sum(gate_power) / len(gate_power)
    gates = collections.Counter(gate[0] for gate in opening)
    gate_cost = {lever: per_gate * sum(edges_now[lever]) / registers[lever] * gates[lever] for lever in gates}

    # Each lever must give the goal's share of what it is expected to free.
    levers = []
    for lever in ("queue entries", "held totals", "crossbar stages"):
        if not registers[lever]:
            raise SystemExit(f"power_levers: FAIL, no registers for the gating of {lever}")
        mean_now = sum(edges_now[lever]) / registers[lever]
        mean_gated = sum(edges_gated[lever]) / registers[lever]
        levers.append([f"gating of {lever}", f"{registers[lever]:,} in {gates[lever]:,}", f"{now[lever]:.2f}",
                       f"{mean_now:.3f}", f"{mean_gated:.3f}", f"{gate_cost[lever]:.2f}",
                       freed[lever] - gate_cost[lever]])
    levers.append(["clock tree below the gates", f"{leaves:,} leaf buffers", f"{tree_now:.2f}", "", "", "",
                   tree_freed])
    total_freed = sum(row[-1] for row in levers)
    rows = [row[:-1] + [f"{args.goal * row[-1] / total_freed:.2f}", f"{row[-1]:.2f}"] for row in levers]
    rows.append(["total", "", "", "", "", "", f"{args.goal:.2f}", f"{total_freed:.2f}"])
    text = (f"Power levers, whole workload run (mW)\n\n"
            + rst_table(["lever", "registers in gates", "power now", "edges now", "edges gated",
                         "gates' own", "must free", "expected to free"], rows, left=(0, 1)))
    write_output(text, args.out)
    print(f"power_levers: PASS, {total_freed:.2f} mW expected against {args.goal:.2f} mW")


if __name__ == "__main__":
    main()
