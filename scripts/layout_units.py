import collections
import re
import sys

from cell_kinds import (BUFFER, CLOCK_GATE, DELAY, FILL, INVERTER, REGISTER, TIE, cell_areas, classify,
                        is_macro, read_def, read_def_nets, read_netlist, unescape)

# UNITS
# A register, clock gate, SRAM or named tie belongs to the unit at the top of its name. The bank's
# clock gate sits beside the queue and the bank in the generate block and is charged to the bank.
NAMED_UNITS = [
    (r"u_lane(\d+)\.", r"lane[\1]"),
    (r"u_xbar\.", "xbar"),
    (r"bank\[(\d+)\]\.u_queue\.", r"bank[\1].u_queue"),
    (r"bank\[(\d+)\]\.u_(bank|gate)\.", r"bank[\1].u_bank"),
    (r"u_sequencer\.", "sequencer"),
    (r"u_drain\.", "drain"),
    (r"u_axi\.", "axi"),
    (r"u_(core|axi)_reset\.", "reset synchronizers"),
]
PORT_UNITS = [
    (r"tc(\d+)_\w+(\[\d+\])?", r"lane[\1]"),
    (r"ts_\w+(\[\d+\])?", "drain"),
    (r"axi_(?!aclk$|aresetn$)\w+(\[\d+\])?", "axi"),
    (r"\w+(\[\d+\])?", "ports"),
]
SHARED = "shared"
SPARES = "spares"
SPARE = re.compile(r"spare_")
CLOCK_PORTS = ("clk", "axi_aclk")

QUEUE_KINDS = [
    "queue entry add", "queue take select", "queue group add", "queue key compare", "queue key load",
    "queue allocation", "queue issue",
]
KINDS = [
    "registers", "enable muxes", *QUEUE_KINDS, "other logic", "restructured gates", "timing repair buffers",
    "slew, load, fanout and wire buffers", "hold and delay cells", "port buffers", "ties", "clock cells",
    "antenna diodes", "spare cells",
]
FLOW_KINDS = {"clock buffers": "clock cells", "clock delay buffers": "clock cells", "clock gates": "clock cells"}

SINGLE_INPUT = re.compile(f"{BUFFER}|{INVERTER}|{DELAY}")
DIODE = re.compile(r"sg13g2_antennanp")


def unit_order(unit):
    ranks = ["lane", "xbar", "bank", "sequencer", "drain", "axi", "reset", "ports", SHARED, SPARES]
    rank = next(index for index, prefix in enumerate(ranks + [""]) if unit.startswith(prefix))
    numbers = [int(number) for number in re.findall(r"\d+", unit)]
    return rank, numbers, "u_bank" in unit, unit


def named_unit(name):
    for pattern, unit in NAMED_UNITS:
        match = re.match(pattern, name)
        if match:
            return match.expand(unit)
    return None


def port_unit(port):
    for pattern, unit in PORT_UNITS:
        match = re.fullmatch(pattern, port)
        if match:
            return match.expand(unit)
    sys.exit(f"layout_units: FAIL, port {port} belongs to no unit")


def register_field(name):
    base = re.sub(r"(\[\d+\])*\$.*$", "", name)
    return re.sub(r"\[\d+\]", "", base.split(".")[-1])


def read_ports(path):
    ports = {}
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside and line.lstrip().startswith("- "):
                match = re.search(r"\+ DIRECTION (\w+)", line)
                if not match:
                    sys.exit(f"layout_units: FAIL, pin without direction in {path}: {line.strip()[:80]}")
                ports[unescape(line.split()[1])] = match[1]
    return ports


class Layout:
    def __init__(self, netlist, layout):
        self.synthesized = read_netlist(netlist)
        self.masters = read_def(layout)
        self.library = cell_areas(self.masters.values())
        self.ports = read_ports(layout)

        # ROLES
        self.role = {}
        for name, master in self.masters.items():
            if re.fullmatch(FILL, master) or re.fullmatch(r"sg13g2_\w*tap\w*", master):
                continue
            if SPARE.match(name):
                self.role[name] = "spare"
            elif is_macro(master):
                self.role[name] = "macro"
            elif re.fullmatch(REGISTER, master):
                self.role[name] = "register"
            elif re.fullmatch(CLOCK_GATE, master):
                self.role[name] = "gate"
            elif re.fullmatch(TIE, master):
                self.role[name] = "tie"
            elif DIODE.fullmatch(master):
                self.role[name] = "diode"
            else:
                self.role[name] = "logic"

        # CONNECTIONS
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(dict)
        self.outputs = collections.defaultdict(dict)
        for net, pins in read_def_nets(layout):
            for instance, pin in pins:
                if instance == "PIN":
                    direction = self.ports.get(pin)
                    if direction is None:
                        sys.exit(f"layout_units: FAIL, net {net} names port {pin}, which has no pin")
                    end = ("PIN", pin)
                    if direction == "INPUT":
                        self.driver[net] = end
                    elif direction == "OUTPUT":
                        self.loads[net].append(end)
                    continue
                if instance not in self.role:
                    if instance in self.masters:
                        continue
                    sys.exit(f"layout_units: FAIL, net {net} names {instance}, which is not placed")
                direction = self.library[self.masters[instance]]["pins"].get(pin)
                if direction is None:
                    sys.exit(f"layout_units: FAIL, {instance} ({self.masters[instance]}) has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"layout_units: FAIL, net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                    self.outputs[instance][pin] = net
                elif direction == "INPUT":
                    self.loads[net].append((instance, pin))
                    self.inputs[instance][pin] = net

        self.order = self.combinational_order()
        self.unit = self.assign_units()

    def area(self, name):
        return self.library[self.masters[name]]["area"]

    def is_logic(self, name):
        return self.role.get(name) == "logic"

    def fanout(self, name):
        for net in self.outputs[name].values():
            yield from self.loads[net]

    def fanin(self, name):
        for net in self.inputs[name].values():
            if net in self.driver:
                yield self.driver[net]

    def combinational_order(self):
        logic = [name for name, role in self.role.items() if role == "logic"]
        waiting = {name: 0 for name in logic}
        for name in logic:
            for source, _ in self.fanin(name):
                if self.is_logic(source):
                    waiting[name] += 1
        ready = [name for name in logic if waiting[name] == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for load, _ in self.fanout(name):
                if self.is_logic(load):
                    waiting[load] -= 1
                    if waiting[load] == 0:
                        ready.append(load)
        if len(order) != len(logic):
            sys.exit(f"layout_units: FAIL, {len(logic) - len(order)} cells sit on combinational loops")
        return order

    def end_unit(self, end):
        instance, pin = end
        if instance == "PIN":
            return port_unit(pin)
        return self.named[instance]

    def assign_units(self):
        self.named = {}
        for name, role in self.role.items():
            unit = named_unit(name)
            if role in ("register", "gate", "macro") and unit is None:
                sys.exit(f"layout_units: FAIL, {role} {name} belongs to no unit")
            if role != "logic" and unit is not None:
                self.named[name] = unit

        # Combinational cells go to the nearest registers they drive, and where those lie in
        # several units at one depth, to the nearest registers that drive them.
        nearest_load = {}
        for name in reversed(self.order):
            best = (None, set())
            for load in self.fanout(name):
                if self.is_logic(load[0]):
                    depth, units = nearest_load[load[0]]
                    if depth is None:
                        continue
                    depth += 1
                elif load[0] == "PIN" or load[0] in self.named:
                    depth, units = 1, {self.end_unit(load)}
                else:
                    continue
                if best[0] is None or depth < best[0]:
                    best = (depth, set(units))
                elif depth == best[0]:
                    best[1].update(units)
            nearest_load[name] = best

        nearest_source = {}
        for name in self.order:
            best = (None, set())
            for source in self.fanin(name):
                if self.is_logic(source[0]):
                    depth, units = nearest_source[source[0]]
                    if depth is None:
                        continue
                    depth += 1
                elif source[0] == "PIN" or (source[0] in self.named and self.role[source[0]] != "tie"):
                    depth, units = 1, {self.end_unit(source)}
                else:
                    continue
                if best[0] is None or depth < best[0]:
                    best = (depth, set(units))
                elif depth == best[0]:
                    best[1].update(units)
            nearest_source[name] = best

        # Spare cells are counted apart and are no end of a path, so that the logic and scan hold
        # cells around them stay with the units they serve.
        unit = dict(self.named)
        unit.update((name, SPARES) for name, role in self.role.items() if role == "spare")
        self.assigned_by = collections.Counter()
        for name in self.order:
            loads = nearest_load[name][1]
            sources = nearest_source[name][1]
            if len(loads) == 1:
                unit[name] = next(iter(loads))
                self.assigned_by["nearest load"] += 1
            elif len(loads & sources) == 1:
                unit[name] = next(iter(loads & sources))
                self.assigned_by["nearest source among the nearest loads"] += 1
            elif not loads and len(sources) == 1:
                unit[name] = next(iter(sources))
                self.assigned_by["nearest source, no load"] += 1
            elif loads or sources:
                unit[name] = SHARED
                self.assigned_by["shared"] += 1
            elif any(self.role.get(source) == "tie" for source, _ in self.fanin(name)) or \
                    any(unit.get(source) == SHARED for source, _ in self.fanin(name)):
                # Repair that buffered a constant net and was left without a load.
                unit[name] = SHARED
                self.assigned_by["constant, no load"] += 1
            elif self.dead_end(name):
                # Repair cells whose chain ends in a net with no load serve nothing; they are
                # counted apart so that the layout's dead cells show.
                unit[name] = SHARED
                self.assigned_by["no load at the end of its chain"] += 1
            else:
                sys.exit(f"layout_units: FAIL, {name} ({self.masters[name]}) reaches no register or port")

        # Ties without a unit in their names and diodes follow what they connect to.
        for name, role in self.role.items():
            if name in unit:
                continue
            if role == "tie":
                units = {unit[load[0]] if load[0] != "PIN" else port_unit(load[1]) for load in self.fanout(name)}
            elif role == "diode":
                units = {unit.get(source[0]) if source[0] != "PIN" else port_unit(source[1])
                         for source in self.fanin(name)}
            else:
                units = set()
            if len(units) != 1 or None in units:
                sys.exit(f"layout_units: FAIL, {role} {name} connects to no single unit")
            unit[name] = next(iter(units))
        return unit

    # TRACING
    def through_single(self, name):
        return self.is_logic(name) and SINGLE_INPUT.fullmatch(self.masters[name]) is not None

    def source_through_buffers(self, net):
        # The first driver that is not a buffer, inverter or delay cell.
        chain = []
        while net in self.driver:
            source, pin = self.driver[net]
            if source == "PIN" or not self.through_single(source):
                return (source, pin), chain
            chain.append(source)
            net = next(iter(self.inputs[source].values()))
        return None, chain

    def loads_through_buffers(self, name):
        # The loads of a cell's output beyond buffers, inverters and delay cells.
        ends = []
        chain = []
        stack = [name]
        while stack:
            current = stack.pop()
            for load in self.fanout(current):
                if load[0] != "PIN" and self.through_single(load[0]):
                    chain.append(load[0])
                    stack.append(load[0])
                elif load[0] == "PIN" or self.role[load[0]] != "diode":
                    ends.append(load)
        return ends, chain

    def added(self, name):
        return name not in self.synthesized

    def flow_kind(self, name):
        return classify(name, self.masters[name], self.masters)

    # CONES
    def field_label(self, end):
        instance, pin = end
        if instance == "PIN":
            return "port"
        unit = self.unit[instance]
        if self.role[instance] == "register" and (unit == "xbar" or unit.endswith("u_queue")):
            return f"{unit}:{register_field(instance)}"
        return unit

    def cone_fields(self):
        # For every combinational cell, the registers (by field in the queues and the crossbar,
        # else by unit) that start and end the paths through it.
        starts = {}
        for name in self.order:
            labels = set()
            for source in self.fanin(name):
                if self.is_logic(source[0]):
                    labels |= starts[source[0]]
                elif source[0] == "PIN" or self.role[source[0]] in ("register", "gate", "macro"):
                    labels.add(self.field_label(source))
            starts[name] = frozenset(labels)
        ends = {}
        for name in reversed(self.order):
            labels = set()
            for load in self.fanout(name):
                if self.is_logic(load[0]):
                    labels |= ends[load[0]]
                elif load[0] == "PIN" or self.role[load[0]] in ("register", "gate", "macro"):
                    labels.add(self.field_label(load))
            ends[name] = frozenset(labels)
        return starts, ends

    # CLOCKS
    def clock_nets(self):
        # Every net that carries a clock, from the clock ports through buffers and clock gates.
        carried = {}
        stack = [(net, driver[1]) for net, driver in self.driver.items()
                 if driver[0] == "PIN" and driver[1] in CLOCK_PORTS]
        while stack:
            net, clock = stack.pop()
            if net in carried:
                continue
            carried[net] = clock
            for load, pin in self.loads[net]:
                if load == "PIN":
                    continue
                if self.is_logic(load) or (self.role[load] == "gate" and pin == "CLK"):
                    stack.extend((out, clock) for out in self.outputs[load].values())
        return carried

    def clock_cells(self, carried):
        return {name for name in self.role
                if self.role[name] in ("logic", "gate") and any(net in carried for net in self.outputs[name].values())}

    def dead_end(self, name):
        seen = set()
        pending = [name]
        while pending:
            cell = pending.pop()
            if cell in seen:
                continue
            seen.add(cell)
            if self.role.get(cell) != "logic":
                return False
            for load, _ in self.fanout(cell):
                pending.append(load)
        return True

    def register_clock(self, name, carried):
        net = self.inputs[name].get("CLK")
        if net not in carried:
            sys.exit(f"layout_units: FAIL, the clock pin of {name} is reached by no clock port")
        return carried[net]

    def endpoints(self, name):
        # Register, gate, SRAM and port pins that a cell's output reaches through any logic.
        return self.net_endpoints(*self.outputs[name].values())

    def net_endpoints(self, *nets):
        ends = set()
        seen = set()
        stack = [None]
        while stack:
            current = stack.pop()
            loads = (load for net in nets for load in self.loads[net]) if current is None else self.fanout(current)
            for load in loads:
                if load[0] != "PIN" and self.is_logic(load[0]):
                    if load[0] not in seen:
                        seen.add(load[0])
                        stack.append(load[0])
                elif load[0] == "PIN" or self.role[load[0]] != "diode":
                    ends.add(load)
        return ends

    def startpoints(self, name):
        starts = set()
        seen = {name}
        stack = [name]
        while stack:
            current = stack.pop()
            for source in self.fanin(current):
                if source[0] != "PIN" and self.is_logic(source[0]):
                    if source[0] not in seen:
                        seen.add(source[0])
                        stack.append(source[0])
                elif source[0] == "PIN" or self.role[source[0]] != "tie":
                    starts.add(source)
        return starts

    # KINDS
    def enable_muxes(self):
        # A gate that drives the D pin of a register with an enable (through buffers and
        # inverters) and takes that register's own output within two gate levels is its enable
        # mux. The synthesized gates and inverters on that loop are counted, and the flow's
        # repair buffers on it keep their own kind.
        muxes = {}
        self.mux_registers = collections.Counter()
        for register, master in self.synthesized.items():
            if "$_DFFE_" not in register or self.role.get(register) != "register":
                continue
            output = self.outputs[register].get("Q")
            source, chain = self.source_through_buffers(self.inputs[register]["D"])
            if source is None or source[0] == "PIN" or not self.is_logic(source[0]) or self.added(source[0]):
                self.mux_registers["no gate at D"] += 1
                continue
            path = self.loop_to(source[0], output, 2)
            if path is None:
                self.mux_registers["own output not within two gates"] += 1
                continue
            self.mux_registers["enable mux found"] += 1
            for name in path + chain:
                if not self.added(name):
                    muxes[name] = register
        return muxes

    def loop_to(self, gate, output, levels):
        for net in self.inputs[gate].values():
            source, chain = self.source_through_buffers(net)
            nets = {net} | {self.outputs[name].get("Y", self.outputs[name].get("X")) for name in chain}
            if output in nets or (source and source[0] != "PIN" and self.outputs[source[0]].get(source[1]) == output):
                return [gate] + chain
            if levels > 1 and source and source[0] != "PIN" and self.is_logic(source[0]) \
                    and not self.added(source[0]):
                path = self.loop_to(source[0], output, levels - 1)
                if path:
                    return [gate] + chain + path
        return None

    def kinds(self):
        carried = self.clock_nets()
        clock = self.clock_cells(carried)
        muxes = self.enable_muxes()
        starts, ends = self.cone_fields()
        kind = {}
        unclassified = []
        self.restructured_queue = collections.Counter()
        for name, role in self.role.items():
            if role == "spare":
                kind[name] = "spare cells"
            elif self.added(name):
                flow = self.flow_kind(name)
                if flow is None:
                    sys.exit(f"layout_units: FAIL, added instance {name} ({self.masters[name]}) is of no known kind")
                kind[name] = FLOW_KINDS.get(flow, flow)
                # The repair rebuilds the queue's adds as new gates, which belong to the structure
                # they replace.
                if flow == "restructured gates" and self.unit[name].endswith("u_queue"):
                    kind[name] = self.queue_kind(name, starts[name], ends[name])
                    self.restructured_queue[kind[name]] += 1
            elif role == "register":
                kind[name] = "registers"
            elif role == "gate" or name in clock:
                kind[name] = "clock cells"
            elif role == "tie":
                kind[name] = "ties"
            elif role == "macro":
                kind[name] = "SRAMs"
            elif role == "diode":
                kind[name] = "antenna diodes"
            elif name in muxes:
                kind[name] = "enable muxes"
            elif self.unit[name].endswith("u_queue"):
                kind[name] = self.queue_kind(name, starts[name], ends[name])
            else:
                kind[name] = "other logic"
            if kind[name] is None:
                unclassified.append(name)
        if unclassified:
            for name in unclassified[:10]:
                print(f"  {name} ({self.masters[name]}) in {self.unit[name]}: from "
                      f"{' '.join(sorted(starts[name])) or 'nothing'} to {' '.join(sorted(ends[name])) or 'nothing'}",
                      file=sys.stderr)
            sys.exit(f"layout_units: FAIL, queue cells that fit no structure of the merge queue: {len(unclassified):,}")
        return kind

    def queue_kind(self, name, starts, ends):
        # The merge at insert, told apart by the registers at both ends of each cell's paths. The
        # lanes arrive from the crossbar's entries and the issue is held by the sequencer's drain
        # read. A cell that fits none of these is returned as None and stops the split.
        unit = self.unit[name]
        value = f"{unit}:entry_value"
        tail = f"{unit}:tail"
        entry_keys = {f"{unit}:entry_event", f"{unit}:entry_row"}
        keys = entry_keys | {"xbar:event_number", "xbar:row"}
        issue = {f"{unit}:entry_valid", f"{unit}:head", "sequencer"}
        lanes = {"xbar:event_number", "xbar:row", "xbar:valid", "xbar:value"}
        control = keys | issue | {"xbar:valid"}
        if not starts or not starts <= control | lanes | {value, tail}:
            return None

        # Value path, ending only at the entry values
        if ends == {value}:
            if value in starts:
                return "queue entry add"
            if starts <= lanes and "xbar:value" in starts:
                return "queue group add"
            if "xbar:value" in starts or tail in starts:
                return "queue take select"
        if "xbar:value" in starts or value in starts:
            return None

        # Keys, allocation and issue
        if ends and ends <= entry_keys:
            return "queue key load"
        if starts & (keys | {"xbar:valid"}) and starts <= control:
            return "queue key compare"
        if tail in starts:
            return "queue allocation"
        if starts <= issue:
            return "queue issue"
        return None


def rst_table(headers, rows, left=(0,)):
    # Columns other than those named in left are figures and are right-aligned.
    cells = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.ljust(width) if column in left else value.rjust(width)
                         for column, (value, width) in enumerate(zip(row, widths))).rstrip()

    return "\n".join([rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule]) + "\n"


def write_output(text, path):
    print(text, end="")
    if path:
        with open(path, "w") as out:
            out.write(text)
