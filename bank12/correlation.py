#!/usr/bin/env python3
"""Compares the flow's timing of the worst paths with sign-off's, path by path and net by net."""

import argparse
import collections
import re
import statistics
import sys

LENGTH_CLASSES = [(0, 100, "under 100 um"), (100, 500, "100 to 500 um"), (500, 1500, "500 to 1,500 um"),
                  (1500, 1e9, "1,500 um and over")]
CUT_NAMES = re.compile(r"^(Cont|Via[1-4]|TopVia[12])", re.IGNORECASE)


def read_paths(path):
    rows = []
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        for line in file:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            fields["slack"] = float(fields["slack"])
            fields["nets"] = fields["nets"].split()
            rows.append(fields)
    return rows


def read_signoff_slacks(path, side):
    """Sign-off's own slack at each endpoint, from its timing facts."""
    slacks = {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) != 7:
                sys.exit(f"FAIL: unparsed slack line in {path}: {line.strip()}")
            end = fields[5]
            slacks[end] = min(float(fields[4]), slacks.get(end, float("inf")))
    if not slacks:
        sys.exit(f"FAIL: no {side} slack in {path}")
    return slacks


def plain(name):
    return name.replace("\\", "")


def read_spef(path, wanted):
    """Ground and coupling capacitance (pF) and the sum of resistances (ohm) of the wanted nets."""
    names = {}
    nets = {}
    scale = 1.0
    net = None
    section = None
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                unit = {"PF": 1.0, "FF": 1e-3}[fields[2].upper()]
                scale = float(fields[1]) * unit
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif section == "names" and line.startswith("*") and not line.startswith("*D_NET") \
                    and not line.startswith("*PORTS"):
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = plain(fields[1].strip())
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], plain(fields[1]))
                net = name if name in wanted else None
                if net:
                    nets[net] = {"ground": 0.0, "coupling": 0.0, "resistance": 0.0, "resistors": 0}
                section = None
            elif net is None:
                continue
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    nets[net]["ground"] += float(fields[2]) * scale
                elif len(fields) == 4:
                    nets[net]["coupling"] += float(fields[3]) * scale
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    nets[net]["resistance"] += float(fields[3])
                    nets[net]["resistors"] += 1
    missing = wanted - nets.keys()
    if missing:
        sys.exit(f"FAIL: {len(missing)} nets missing from {path}, for example {sorted(missing)[0]}")
    return nets


def read_def_wires(path, wanted):
    """Routed length (um) by layer and via count by cut layer of the wanted nets."""
    wires = {}
    in_nets = False
    net = None
    units = 1000.0
    with open(path) as file:
        for line in file:
            line = line.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif not in_nets:
                continue
            elif line.startswith("- "):
                name = plain(line.split()[1])
                net = name if name in wanted else None
                if net:
                    wires[net] = {"length": collections.Counter(), "vias": collections.Counter()}
            elif net and re.search(r"(ROUTED|NEW)\s", line):
                match = re.search(r"(?:ROUTED|NEW)\s+(\S+)(.*)", line)
                layer, rest = match.groups()
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
                previous = None
                for x, y in points:
                    if previous:
                        x = previous[0] if x == "*" else x
                        y = previous[1] if y == "*" else y
                        wires[net]["length"][layer] += (abs(float(x) - float(previous[0]))
                                                        + abs(float(y) - float(previous[1]))) / units
                    previous = (x, y)
                after = rest.split(")")[-1].split()
                if after and not after[0].startswith(("RECT", "MASK", ";", "+")):
                    via = CUT_NAMES.match(after[0])
                    if not via:
                        sys.exit(f"FAIL: unknown via {after[0]} on {net} in {path}")
                    wires[net]["vias"][via.group(1).capitalize().replace("Topvia", "TopVia")] += 1
            if net and line.endswith(";"):
                net = None
    missing = wanted - wires.keys()
    if missing:
        sys.exit(f"FAIL: {len(missing)} nets missing from {path}, for example {sorted(missing)[0]}")
    return wires


def length_class(length):
    for low, high, name in LENGTH_CLASSES:
        if low <= length < high:
            return name
    return LENGTH_CLASSES[-1][2]


def summary(label, differences):
    if not differences:
        return f"{label:<32} {0:>5}"
    mean = statistics.mean(differences)
    worst = max(differences, key=abs)
    return f"{label:<32} {len(differences):>5} {mean * 1000:>+8.1f} {worst * 1000:>+8.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="folder of the timing tables")
    parser.add_argument("--sets", nargs="+", required=True, help="parasitic sets to compare")
    parser.add_argument("--signoff-setup", required=True, help="sign-off timing facts, slow corner")
    parser.add_argument("--signoff-hold-fast", required=True, help="sign-off timing facts, fast corner")
    parser.add_argument("--flow-spef", required=True)
    parser.add_argument("--signoff-spef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    tables = {name: read_paths(f"{args.folder}/{name}.tsv") for name in args.sets}
    reference = {
        "setup": read_signoff_slacks(args.signoff_setup, "max"),
        "hold_slow": read_signoff_slacks(args.signoff_setup, "min"),
        "hold_fast": read_signoff_slacks(args.signoff_hold_fast, "min"),
    }
    first = tables[args.sets[0]]
    for name, rows in tables.items():
        if [(row["kind"], row["end"]) for row in rows] != [(row["kind"], row["end"]) for row in first]:
            sys.exit(f"FAIL: {name} did not time the same paths")

    setup_nets = {net for row in first if row["kind"] == "setup" for net in row["nets"]}
    wires = read_def_wires(args.def_file, setup_nets)
    path_length = [max((sum(wires[net]["length"].values()) for net in row["nets"] if net in wires), default=0.0)
                   for row in first]

    print("SLACK AGAINST SIGN-OFF (flow timer less sign-off's own slack at the endpoint, ps)")
    print(f"{'paths':<32} {'count':>5} {'mean':>8} {'worst':>8}")
    for name, rows in tables.items():
        print(f"parasitics: {name}")
        for kind in reference:
            differences = []
            by_class = collections.defaultdict(list)
            for index, row in enumerate(rows):
                if row["kind"] != kind:
                    continue
                if row["end"] not in reference[kind]:
                    sys.exit(f"FAIL: sign-off has no {kind} slack at {row['end']}")
                difference = row["slack"] - reference[kind][row["end"]]
                differences.append(difference)
                if kind == "setup":
                    by_class[length_class(path_length[index])].append(difference)
            print(summary(f"  {kind}", differences))
            for _, _, label in LENGTH_CLASSES:
                if label in by_class:
                    print(summary(f"    longest net {label}", by_class[label]))

    flow_nets = read_spef(args.flow_spef, setup_nets)
    signoff_nets = read_spef(args.signoff_spef, setup_nets)
    print()
    print("NETS ON THE SETUP PATHS (flow less sign-off, summed over the nets of each class)")
    print(f"{'nets':<22} {'count':>5} {'vias':>7} {'R flow':>9} {'R s-o':>9} {'dR':>9} {'dR/via':>7}"
          f" {'Cg flow':>8} {'Cg s-o':>8} {'Cc flow':>8} {'Cc s-o':>8}")
    classes = collections.defaultdict(list)
    for net in setup_nets:
        classes[length_class(sum(wires[net]["length"].values()))].append(net)
    for _, _, label in LENGTH_CLASSES:
        nets = classes.get(label, [])
        if not nets:
            continue
        vias = sum(sum(count for cut, count in wires[net]["vias"].items() if cut != "Cont") for net in nets)
        values = {}
        for key in ("resistance", "ground", "coupling"):
            values[key] = (sum(flow_nets[net][key] for net in nets), sum(signoff_nets[net][key] for net in nets))
        delta = values["resistance"][0] - values["resistance"][1]
        print(f"{label:<22} {len(nets):>5} {vias:>7} {values['resistance'][0]:>9.0f} {values['resistance'][1]:>9.0f}"
              f" {delta:>9.0f} {delta / max(vias, 1):>7.2f} {values['ground'][0]:>8.3f} {values['ground'][1]:>8.3f}"
              f" {values['coupling'][0]:>8.3f} {values['coupling'][1]:>8.3f}")
    layers = collections.Counter()
    cuts = collections.Counter()
    for net in setup_nets:
        layers.update(wires[net]["length"])
        cuts.update(wires[net]["vias"])
    print("routed length by layer (um): " + ", ".join(f"{layer} {length:.0f}" for layer, length in sorted(layers.items())))
    print("vias by cut layer: " + ", ".join(f"{cut} {count}" for cut, count in sorted(cuts.items())))


if __name__ == "__main__":
    main()
