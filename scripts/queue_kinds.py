#!/usr/bin/env python3

import argparse
import re
import sys

SEQUENTIAL = re.compile(r"sg13g2_s?dfrbpq?_\d+")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+")
TIE = re.compile(r"sg13g2_tie(hi|lo)")
CLOCK_PINS = {"CLK", "RESET_B"}

KINDS = ["registers", "clock gates", "entry adders", "take AND-OR", "group adders", "compares",
         "enable muxes", "other"]

ENTRY_LOAD = {"entry_event", "entry_row"}
VALUE_PATH = {"entry_value", "issue_value", "held_total"}
QUEUE_STATE = {"entry_event", "entry_row", "entry_valid", "entry_take", "entry_fresh", "held_total",
               "entry_value", "head", "tail"}
COMPARE_INPUTS = {"in_row", "in_event", "in_valid", "entry_event", "entry_row", "entry_valid",
                  "issue_block", "head"}


def fail(message):
    sys.exit(f"queue_kinds: FAIL, {message}")


def read_liberty(path):
    areas = {}
    outputs = {}
    cell = None
    pin = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match[1]
                outputs[cell] = set()
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match[1]
                continue
            match = re.match(r"\s*area\s*:\s*([0-9.]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match[1])
                continue
            if re.match(r'\s*direction\s*:\s*"?output', line) and cell and pin:
                outputs[cell].add(pin)
    if not areas:
        fail(f"no cell areas in {path}")
    return areas, outputs


def base(name):
    name = name.lstrip("\\").strip()
    return re.split(r"[\[$ ]", name, maxsplit=1)[0]


def read_netlist(path):
    text = open(path).read()
    inputs = set()
    outputs = set()
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            low, high = 0, 0
            if width:
                high, low = (int(x) for x in width[1:-1].split(":"))
            for bit in range(low, high + 1):
                full = f"{name}[{bit}]" if width else name
                (inputs if direction == "input" else outputs).add(full)
    cells = []
    for master, name, body in re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^)]*?)\s*\)", body):
            pins[pin] = net.strip()
        cells.append((master, name.lstrip("\\"), pins))
    if not cells:
        fail(f"no cell instances in {path}")
    assigns = re.findall(r"^\s*assign\s+(\S+(?:\s\S+)?)\s*=\s*(\S+(?:\s\S+)?)\s*;", text, re.M)
    return inputs, outputs, cells, assigns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("netlist")
    parser.add_argument("--name", default="")
    args = parser.parse_args()

    areas, cell_outputs = read_liberty(args.liberty)
    inputs, outputs, cells, assigns = read_netlist(args.netlist)

    # NETS
    driver = {}
    readers = {}
    for index, (master, name, pins) in enumerate(cells):
        if master not in areas:
            fail(f"cell {name} is a {master}, which the library does not hold")
        for pin, net in pins.items():
            if not net or net.startswith("1'b"):
                continue
            if pin in cell_outputs[master]:
                driver[net] = index
            else:
                readers.setdefault(net, []).append((index, pin))
    alias = {}
    for left, right in assigns:
        alias[left.strip()] = right.strip()

    def resolve(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    # STARTPOINTS AND ENDPOINTS
    # Groups are named after the RTL's registers and ports, so a cell's kind follows from which
    # registers and ports feed it and which it feeds.
    group_bit = {}

    def bit(group):
        if group not in group_bit:
            group_bit[group] = 1 << len(group_bit)
        return group_bit[group]

    input_groups = {base(x) for x in inputs}
    combinational = [i for i, (master, _, _) in enumerate(cells)
                     if not SEQUENTIAL.fullmatch(master) and not CLOCK_GATE.fullmatch(master)]
    fanin = {i: 0 for i in combinational}
    fanout = {i: 0 for i in combinational}

    def source_groups(net):
        net = resolve(net)
        if net in driver:
            master, name, _ = cells[driver[net]]
            if SEQUENTIAL.fullmatch(master):
                return bit(base(name)), None
            if CLOCK_GATE.fullmatch(master):
                return 0, None
            return 0, driver[net]
        name = net.lstrip("\\").strip()
        if name in inputs or base(name) in input_groups:
            return bit(base(name)), None
        return 0, None

    # forward pass in topological order
    order = []
    state = {}

    def visit(i):
        stack = [(i, False)]
        while stack:
            node, done = stack.pop()
            if done:
                state[node] = 2
                order.append(node)
                continue
            if state.get(node) == 2:
                continue
            if state.get(node) == 1:
                continue
            state[node] = 1
            stack.append((node, True))
            _, _, pins = cells[node]
            for pin, net in pins.items():
                if pin in cell_outputs[cells[node][0]]:
                    continue
                _, upstream = source_groups(net)
                if upstream is not None and state.get(upstream) is None:
                    stack.append((upstream, False))

    for i in combinational:
        visit(i)
    for i in order:
        master, _, pins = cells[i]
        for pin, net in pins.items():
            if pin in cell_outputs[master]:
                continue
            groups, upstream = source_groups(net)
            fanin[i] |= groups
            if upstream is not None:
                fanin[i] |= fanin[upstream]

    output_nets = {}
    for net in outputs:
        output_nets.setdefault(resolve(net), set()).add(base(net))
    for left, right in assigns:
        if left.strip().lstrip("\\").strip() in outputs:
            output_nets.setdefault(resolve(right), set()).add(base(left.strip()))
    for i in reversed(order):
        master, _, pins = cells[i]
        for pin, net in pins.items():
            if pin not in cell_outputs[master]:
                continue
            for group in output_nets.get(net, ()):
                fanout[i] |= bit(group)
            for reader, reader_pin in readers.get(net, ()):
                reader_master, reader_name, _ = cells[reader]
                if SEQUENTIAL.fullmatch(reader_master):
                    fanout[i] |= bit("reset" if reader_pin in CLOCK_PINS else base(reader_name))
                elif CLOCK_GATE.fullmatch(reader_master):
                    fanout[i] |= bit("clock gate enables")
                else:
                    fanout[i] |= fanout[reader]
    names = {value: key for key, value in group_bit.items()}

    def groups(mask):
        return {names[1 << k] for k in range(mask.bit_length()) if mask >> k & 1}

    # KINDS
    area = {kind: 0.0 for kind in KINDS}
    count = {kind: 0 for kind in KINDS}
    for i, (master, name, _) in enumerate(cells):
        if SEQUENTIAL.fullmatch(master):
            kind = "registers"
        elif CLOCK_GATE.fullmatch(master):
            kind = "clock gates"
        elif TIE.fullmatch(master):
            kind = "other"
        else:
            ends = groups(fanout[i])
            starts = groups(fanin[i])
            if ends and ends <= ENTRY_LOAD:
                kind = "enable muxes"
            elif ends and ends <= VALUE_PATH and ends != {"issue_value"}:
                if "entry_value" in starts:
                    kind = "entry adders"
                elif not starts & QUEUE_STATE:
                    kind = "group adders"
                else:
                    kind = "take AND-OR"
            elif starts & {"entry_event", "entry_row"} and starts & {"in_row", "in_event"} \
                    and starts <= COMPARE_INPUTS:
                kind = "compares"
            elif starts and starts <= {"in_row", "in_event", "in_valid"} and not ends <= VALUE_PATH:
                kind = "compares"
            else:
                kind = "other"
        area[kind] += areas[master]
        count[kind] += 1

    total = sum(area.values())
    print(f"{args.name or args.netlist}: {len(cells)} cells, {total:.1f} um2")
    for kind in KINDS:
        print(f"  {kind:<14} {count[kind]:>6} cells {area[kind]:>11.1f} um2")


if __name__ == "__main__":
    main()
