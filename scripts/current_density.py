#!/usr/bin/env python3

import csv
import os
import re
import sys

# The limits are DCCURRENTDENSITY AVERAGE, in mA per um of width on a metal and mA per cut on a
# via layer, while the segment currents are in amperes.
LIMIT_UNITS_TO_AMPERES = 1e-3


def read_layers(lef_path):
    layers = []
    limits = {}
    name = None
    kind = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if line.startswith("LAYER ") and name is None:
                name = words[1]
                kind = None
            elif name and words[0] == "TYPE":
                kind = words[1].rstrip(";")
            elif name and words[0] == "DCCURRENTDENSITY":
                if words[1] != "AVERAGE":
                    sys.exit(f"current_density: FAIL, {name} gives a {words[1]} limit, which is not read here")
                limits[name] = float(words[2].rstrip(";"))
            elif name and words[0] == "END" and len(words) >= 2 and words[1] == name:
                if kind in ("ROUTING", "CUT"):
                    layers.append((name, kind))
                name = None
    return layers, limits


def read_widths(def_path, nets):
    """Narrowest special wire of each supply net on each layer, in um."""
    widths = {net: {} for net in nets}
    units = None
    inside = False
    net = None
    with open(def_path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "SPECIALNETS":
                inside = True
            elif inside and words[:2] == ["END", "SPECIALNETS"]:
                break
            elif inside:
                if words[0] == "-":
                    net = words[1] if words[1] in widths else None
                if net is None:
                    continue
                for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)", line):
                    layer, width = match.group(1), int(match.group(2))
                    if width > 0:
                        known = widths[net].get(layer)
                        widths[net][layer] = width if known is None else min(known, width)
    if units is None:
        sys.exit("current_density: FAIL, the DEF gives no distance units")
    return {net: {layer: width / units for layer, width in found.items()} for net, found in widths.items()}


def read_pin_widths(lef_paths):
    """Narrowest supply pin shape of any macro on each layer, in um."""
    widths = {}
    for path in lef_paths:
        supply = False
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "PIN":
                    supply = False
                elif words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    supply = True
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and supply:
                    x1, y1, x2, y2 = (float(value) for value in words[-4:])
                    width = min(abs(x2 - x1), abs(y2 - y1))
                    widths[layer] = min(widths.get(layer, width), width)
    return widths


def main():
    arguments = sys.argv[1:]
    macro_lefs = []
    while len(arguments) >= 2 and arguments[0] == "--macro-lef":
        macro_lefs.append(arguments[1])
        arguments = arguments[2:]
    if len(arguments) < 3:
        sys.exit("usage: current_density.py [--macro-lef MACRO.lef ...] TECH.lef ROUTED.def NET.current.csv ...")
    lef_path, def_path, current_files = arguments[0], arguments[1], arguments[2:]
    layers, limits = read_layers(lef_path)
    order = [name for name, kind in layers]
    kinds = dict(layers)

    # A via segment joins two metals that are neighbours in the LEF's order, with the cut
    # layer between them.
    def cut_between(lower, upper):
        low, high = sorted((order.index(lower), order.index(upper)))
        between = [name for name in order[low + 1:high] if kinds[name] == "CUT"]
        if high - low != 2 or len(between) != 1:
            return None
        return between[0]

    nets = [os.path.basename(path).split(".")[0] for path in current_files]
    widths = read_widths(def_path, nets)
    pin_widths = read_pin_widths(macro_lefs)
    problems = []
    misses = 0

    for net, path in zip(nets, current_files):
        if not os.path.exists(path):
            problems.append(f"{path} is missing")
            continue
        worst = {}
        with open(path) as stream:
            rows = csv.reader(stream)
            header = next(rows, None)
            if not header or header[-1].strip() != "Current":
                problems.append(f"{path} has no Current column")
                continue
            for number, row in enumerate(rows, start=2):
                try:
                    lower, upper, amperes = row[0], row[3], abs(float(row[6]))
                except (IndexError, ValueError):
                    problems.append(f"{path} line {number} is not understood")
                    break
                if lower not in kinds or upper not in kinds:
                    problems.append(f"{path} line {number} names a layer that the LEF does not have")
                    break

                # Metal segments are taken at the narrowest supply wire or macro supply pin on that
                # layer and vias as a single cut, both of which can only overstate the density.
                if lower == upper:
                    layer = lower
                    candidates = [width for width in (widths.get(net, {}).get(layer), pin_widths.get(layer))
                                  if width is not None]
                    if not candidates:
                        problems.append(f"{net} has current on {layer} but no supply wire or pin there")
                        break
                    width = min(candidates)
                    capacity = width
                    where = f"{row[1]},{row[2]} to {row[4]},{row[5]}"
                else:
                    layer = cut_between(lower, upper)
                    if layer is None:
                        problems.append(f"{path} line {number} joins {lower} and {upper}, which are not neighbours")
                        break
                    capacity = 1.0
                    where = f"{row[1]},{row[2]}"
                if layer not in limits:
                    problems.append(f"the LEF gives {layer} no DC current limit")
                    break
                share = amperes / (limits[layer] * LIMIT_UNITS_TO_AMPERES * capacity)
                if layer not in worst or share > worst[layer][0]:
                    worst[layer] = (share, amperes, capacity, where)

        for layer in order:
            if layer not in worst:
                continue
            share, amperes, capacity, where = worst[layer]
            unit = "um" if kinds[layer] == "ROUTING" else "cut"
            verdict = "PASS" if share <= 1.0 else "FAIL"
            if share > 1.0:
                misses += 1
            print(f"{verdict} {net} {layer}: {amperes * 1e3:.4f} mA at {where}, "
                  f"{100 * share:.1f}% of {limits[layer]:g} mA/{unit} over {capacity:g} {unit}")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems or misses:
        print(f"current_density: FAIL, {misses} layers over their limit, {len(problems)} inputs not read")
        sys.exit(1)
    print("current_density: PASS")


if __name__ == "__main__":
    main()
