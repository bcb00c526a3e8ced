#!/usr/bin/env python3

import argparse
import json
import re
import sys

from layout_units import rst_table, write_output

UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
WINDOW_LINE = re.compile(r"window: (first admission|event (\d+) last beat) ([\d.]+) ns")


def fail(message):
    sys.exit(f"saif_window: FAIL, {message}")


# WINDOW
# The window opens at the edge that admits the workload's first trigger cell and closes at the
# edge that sends the last beat of its last event, both seen at the ports. A beat before the
# first admission is the random start state before reset and is not counted.
def read_window(path, events):
    admission = None
    beats = []
    with open(path) as log:
        for line in log:
            match = WINDOW_LINE.search(line)
            if not match:
                continue
            if match[2] is None:
                admission = float(match[3])
            elif admission is not None:
                beats.append(float(match[3]))
    if admission is None:
        fail(f"{path} shows no admitted trigger cell")
    if len(beats) != events:
        fail(f"{path} shows {len(beats)} last beats after the first admission, not {events}")
    return admission, beats[-1]


def window(args):
    windows = {path: read_window(path, args.events) for path in args.logs}
    if len(set(windows.values())) != 1:
        fail("the runs do not repeat: " + ", ".join(f"{path} {found}" for path, found in windows.items()))
    start, end = windows[args.logs[0]]
    cycles = (end - start) / args.period
    text = (f"from_ps {round(start * 1000)}\nto_ps {round(end * 1000)}\n"
            f"from_ns {start:.3f}\nto_ns {end:.3f}\ncycles {cycles:.1f}\nevents {args.events}\n")
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    print(text, end="")


# ACTIVITY
TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')


def parse_saif(path):
    with open(path) as saif:
        text = saif.read()
    stack = [[]]
    position = 0
    for match in TOKEN.finditer(text):
        if text[position:match.start()].strip():
            fail(f"unparsed text in {path} at offset {position}")
        position = match.end()
        token = match[0]
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) == 1:
                fail(f"unbalanced bracket in {path} at offset {match.start()}")
            closed = stack.pop()
            stack[-1].append(closed)
        else:
            stack[-1].append(token)
    if text[position:].strip() or len(stack) != 1 or len(stack[0]) != 1:
        fail(f"{path} does not end with its last bracket")
    return stack[0][0]


def read_saif(path, scope):
    tree = parse_saif(path)
    if not tree or tree[0] != "SAIFILE":
        fail(f"{path} is not SAIF")
    header = {entry[0]: entry[1:] for entry in tree[1:] if isinstance(entry, list) and entry
              and entry[0] in ("DURATION", "TIMESCALE")}
    try:
        duration = float(header["DURATION"][0])
        unit = re.fullmatch(r"(\d*)(fs|ps|ns|us)", "".join(header["TIMESCALE"]))
        scale = int(unit[1] or 1) * UNITS_PS[unit[2]]
    except (KeyError, TypeError, IndexError, ValueError):
        fail(f"{path} has no DURATION or TIMESCALE that can be read")

    level = tree
    for name in scope:
        found = [entry for entry in level[1:] if isinstance(entry, list) and entry[:2] == ["INSTANCE", name]]
        if len(found) != 1:
            fail(f"{path} has no single instance {name} on the way to {'/'.join(scope)}")
        level = found[0]
    nets = {}
    for entry in level[2:]:
        if not isinstance(entry, list) or entry[0] != "NET":
            continue
        for net in entry[1:]:
            try:
                states = {state[0]: int(state[1]) for state in net[1:]}
                name = net[0].replace("\\", "")
                values = tuple(states[key] for key in ("T0", "T1", "TX", "TC"))
            except (KeyError, IndexError, TypeError, ValueError, AttributeError):
                fail(f"unparsed net in {path}: {str(net)[:80]}")
            if name in nets:
                fail(f"net {name} appears twice in {path}")
            nets[name] = values
    if not nets:
        fail(f"{path} has no nets in scope {'/'.join(scope)}")
    return nets, duration, scale


def activity(args):
    scope = args.scope.split("/")
    nets, duration, scale = read_saif(args.saif, scope)
    if args.minus:
        later, later_duration, later_scale = read_saif(args.minus, scope)
        if set(later) != set(nets) or later_scale != scale:
            fail(f"{args.saif} and {args.minus} hold different nets or time scales")
        nets = {name: tuple(a - b for a, b in zip(nets[name], later[name])) for name in nets}
        duration -= later_duration
        if duration <= 0 or any(value < 0 for values in nets.values() for value in values):
            fail(f"{args.minus} does not end a window that {args.saif} opens")

    # Density in transitions per ns and duty as the share of the time at 1, so that time at X
    # counts as neither. A net that is unknown throughout (an SRAM output that nothing reads)
    # is counted apart.
    nanoseconds = duration * scale / 1000
    lines = [f"# {args.label}: {len(nets)} nets over {nanoseconds:.3f} ns"]
    unknown = 0
    never_known = 0
    for name in sorted(nets):
        low, high, undefined, toggles = nets[name]
        if undefined >= duration:
            never_known += 1
        else:
            unknown += undefined
        if "{" in name or "}" in name:
            fail(f"net {name} can't be written as a Tcl word")
        lines.append(f"set {{activity({name})}} {{{toggles / nanoseconds:.6g} {high / duration:.6g}}}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    share = unknown / (duration * (len(nets) - never_known))
    print(f"saif_window: {args.label}, {len(nets):,} nets over {nanoseconds:.3f} ns, "
          f"{never_known} unknown throughout, {100 * share:.3f}% of the others' time unknown")
    if share > args.unknown_limit:
        fail(f"{100 * share:.3f}% of the net time in {args.label} is unknown, over {100 * args.unknown_limit}%")


# TABLE
def read_power(path):
    try:
        with open(path) as report:
            groups = json.load(report)
        return {group.lower(): 1000 * groups[group]["total"] for group in
                ("Clock", "Sequential", "Combinational", "Macro", "Total")}
    except (OSError, ValueError, KeyError, TypeError):
        fail(f"{path} is not a power report in JSON")


def table(args):
    fields = {}
    with open(args.window) as window_file:
        for line in window_file:
            key, value = line.split()
            fields[key] = float(value)
    runs = [("events window", read_power(args.window_power)), ("whole run", read_power(args.whole_power))]
    rows = []
    for label, power in runs:
        rows.append([label] + [f"{power[group]:.2f}" for group in ("clock", "sequential", "combinational",
                                                                    "macro", "total")])
    if args.report:
        with open(args.report) as report:
            figures = json.load(report)["figures"]
        rows.append(["sign-off, whole run"] + [f"{figures[key]:.2f}" for key in (
            "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "power_mw")])
    text = (f"Power of the workload (mW), typical corner, func mode\n\n"
            f"Window from {fields['from_ns']:,.3f} to {fields['to_ns']:,.3f} ns, "
            f"{fields['cycles']:,.1f} cycles, {int(fields['events'])} events\n\n")
    text += rst_table(["run", "clock", "sequential", "combinational", "macro", "total"], rows)
    write_output(text, args.out)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    found = commands.add_parser("window")
    found.add_argument("logs", nargs="+")
    found.add_argument("--events", type=int, default=40)
    found.add_argument("--period", type=float, default=8.7)
    found.add_argument("--out")

    counted = commands.add_parser("activity")
    counted.add_argument("saif")
    counted.add_argument("--minus")
    counted.add_argument("--scope", default="splitter_tb/dut")
    counted.add_argument("--label", default="activity")
    counted.add_argument("--unknown-limit", type=float, default=0.001)
    counted.add_argument("--out", required=True)

    summed = commands.add_parser("table")
    summed.add_argument("window")
    summed.add_argument("window_power")
    summed.add_argument("whole_power")
    summed.add_argument("--report")
    summed.add_argument("--out")

    args = parser.parse_args()
    {"window": window, "activity": activity, "table": table}[args.command](args)


if __name__ == "__main__":
    main()
