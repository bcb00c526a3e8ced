#!/usr/bin/env python3

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

SCALE = 0.28          # pixels per micron
TILE = 20.0           # density tile, microns
MARGIN = 34           # pixels around each panel

PIN_COLOURS = [
    (re.compile(r"^tc\d"), "#e08a00"),
    (re.compile(r"^ts_"), "#d0103a"),
    (re.compile(r"^axi_"), "#2a5fd0"),
    (re.compile(r".*"), "#108a30"),
]


# LEF SIZES
def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# DEF
def read_def(path, sizes):
    design = {"macros": [], "cells": [], "pins": [], "regions": []}
    section = None
    units = 1000.0
    pin = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / units for word in words if re.match(r"^-?\d+$", word)]
                design["die"] = numbers
            elif words[0] in ("COMPONENTS", "PINS", "REGIONS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "REGIONS" and words[0] == "-":
                numbers = [float(word) / units for word in words if re.match(r"^-?\d+$", word)]
                design["regions"].append((words[1], numbers[:4]))
            elif section == "COMPONENTS":
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                parts = statement.split()
                statement = ""
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(parts))
                if not match or parts[2] not in sizes:
                    continue
                x, y = float(match.group(1)) / units, float(match.group(2)) / units
                width, height = sizes[parts[2]]
                if match.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                entry = (parts[1].replace("\\", ""), parts[2], x, y, width, height)
                if parts[2].startswith("RM_"):
                    design["macros"].append(entry)
                elif not re.match(r"sg13g2_(fill|decap)", parts[2]):
                    design["cells"].append(entry)
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1].replace("\\", ""), "use": ""}
                    design["pins"].append(pin)
                if pin is None:
                    continue
                if "USE" in words:
                    pin["use"] = words[words.index("USE") + 1]
                if "PLACED" in words or "FIXED" in words:
                    index = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                    pin["x"] = float(words[index + 2]) / units
                    pin["y"] = float(words[index + 3]) / units
    return design


def tick(xa, ya, xb, yb, colour):
    left, right = sorted((xa, xb))
    low, high = sorted((ya, yb))
    return (f'<rect x="{left - 0.6:.1f}" y="{low - 0.6:.1f}" width="{right - left + 1.2:.1f}" '
            f'height="{high - low + 1.2:.1f}" fill="{colour}"/>')


def short_name(name):
    lane = re.match(r"u_lane(\d+)\.", name)
    if lane:
        return "L" + lane.group(1)
    bank = re.match(r"bank\[(\d+)\]\.", name)
    if bank:
        return "B" + bank.group(1)
    return name.split(".")[0]


# DRAWING
def panel(design, title, top):
    x0, y0, x1, y1 = design["die"]
    width = (x1 - x0) * SCALE
    height = (y1 - y0) * SCALE

    def px(x):
        return MARGIN + (x - x0) * SCALE

    def py(y):
        return top + MARGIN + (y1 - y) * SCALE

    svg = []
    svg.append(f'<text x="{MARGIN}" y="{top + MARGIN - 10}" font-size="15" font-family="DejaVu Sans" '
               f'fill="#000">{title}</text>')
    svg.append(f'<rect x="{px(x0)}" y="{py(y1)}" width="{width}" height="{height}" fill="#ffffff" '
               f'stroke="#000" stroke-width="1.5"/>')

    # Cell density in tiles, as grey
    area = collections.Counter()
    for _, _, x, y, w, h in design["cells"]:
        area[(int((x - x0) // TILE), int((y - y0) // TILE))] += w * h
    for (column, row), used in area.items():
        fill = min(1.0, used / (TILE * TILE))
        shade = int(242 - 110 * fill)
        svg.append(f'<rect x="{px(x0 + column * TILE):.1f}" y="{py(y0 + (row + 1) * TILE):.1f}" '
                   f'width="{TILE * SCALE + 0.3:.1f}" height="{TILE * SCALE + 0.3:.1f}" '
                   f'fill="rgb({shade},{shade},{shade})"/>')

    # Macros
    for name, master, x, y, w, h in design["macros"]:
        colour = "#8fc46a" if "1P" in master else "#6aa6c4"
        svg.append(f'<rect x="{px(x):.1f}" y="{py(y + h):.1f}" width="{w * SCALE:.1f}" '
                   f'height="{h * SCALE:.1f}" fill="{colour}" stroke="#234" stroke-width="1"/>')
        svg.append(f'<text x="{px(x + w / 2):.1f}" y="{py(y + h / 2) + 6:.1f}" font-size="16" '
                   f'font-family="DejaVu Sans" font-weight="bold" text-anchor="middle" '
                   f'fill="#112">{short_name(name)}</text>')

    # Bands between the macro rows, labelled at the west end of the LUT row
    rows = sorted({(round(y, 1), round(y + h, 1)) for _, _, _, y, _, h in design["macros"]})
    # Rows that stand back to back, with only their halos between, leave no band to name.
    left = min(x for _, _, x, _, _, _ in design["macros"])
    band_name = "lane band"
    for low, high in zip(rows, rows[1:]):
        if high[0] - low[1] > 100:
            middle = (low[1] + high[0]) / 2
            svg.append(f'<text x="{px(left) + 6:.1f}" y="{py(middle) + 5:.1f}" font-size="13" '
                       f'font-family="DejaVu Sans" font-style="italic" fill="#333">{band_name}</text>')
            band_name = "bank channel"

    # Regions
    for name, (rx0, ry0, rx1, ry1) in design["regions"]:
        svg.append(f'<rect x="{px(rx0):.1f}" y="{py(ry1):.1f}" width="{(rx1 - rx0) * SCALE:.1f}" '
                   f'height="{(ry1 - ry0) * SCALE:.1f}" fill="none" stroke="#7a2aa0" '
                   f'stroke-width="1.2" stroke-dasharray="4,2"/>')
        if not name.endswith("_pins"):
            svg.append(f'<text x="{px(rx0) + 3:.1f}" y="{py(ry0) - 4:.1f}" font-size="11" '
                       f'font-family="DejaVu Sans" fill="#7a2aa0">{name.replace("_", " ")}</text>')

    # Pins, as ticks outside the die edge
    groups = collections.defaultdict(list)
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND") or "x" not in pin:
            continue
        colour = next(c for pattern, c in PIN_COLOURS if pattern.match(pin["name"]))
        x, y = pin["x"], pin["y"]
        if abs(y - y0) < 1:
            svg.append(tick(px(x), py(y0), px(x), py(y0) + 7, colour))
            edge = "south"
        elif abs(y - y1) < 1:
            svg.append(tick(px(x), py(y1), px(x), py(y1) - 7, colour))
            edge = "north"
        elif abs(x - x0) < 1:
            svg.append(tick(px(x0), py(y), px(x0) - 7, py(y), colour))
            edge = "west"
        else:
            svg.append(tick(px(x1), py(y), px(x1) + 7, py(y), colour))
            edge = "east"
        prefix = re.match(r"(tc\d|ts_|axi_|scan_|\w+)", pin["name"]).group(1)
        groups[(edge, "ts_*" if prefix == "ts_" else prefix, colour)].append((x, y))

    # Pin group labels
    for (edge, prefix, colour), points in groups.items():
        if prefix not in ("tc0", "tc1", "tc2", "tc3", "ts_*"):
            continue
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        label = f"{prefix} ({len(points)})"
        if edge == "south":
            svg.append(f'<text x="{px(sum(xs) / len(xs)):.1f}" y="{py(y0) + 20:.1f}" font-size="12" '
                       f'font-family="DejaVu Sans" text-anchor="middle" fill="{colour}">{label}</text>')
        elif edge == "north":
            svg.append(f'<text x="{px(sum(xs) / len(xs)):.1f}" y="{py(y1) - 11:.1f}" font-size="12" '
                       f'font-family="DejaVu Sans" text-anchor="end" fill="{colour}">{label}</text>')
        elif edge == "east":
            svg.append(f'<text x="{px(x1) - 4:.1f}" y="{py(min(ys)) + 14:.1f}" font-size="12" '
                       f'font-family="DejaVu Sans" text-anchor="end" fill="{colour}">{label}</text>')
    west = [points for (edge, _, _), points in groups.items() if edge == "west"]
    if west:
        count = sum(len(points) for points in west)
        svg.append(f'<text x="{px(x0) + 4:.1f}" y="{py(y0) - 6:.1f}" font-size="12" font-family="DejaVu Sans" '
                   f'fill="#2a5fd0">AXI, clocks, resets, scan ({count})</text>')
    return svg, height + 2 * MARGIN, width + 2 * MARGIN


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--panel", action="append", required=True, metavar="TITLE=DEF")
    parser.add_argument("output")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    body = []
    top = 0.0
    width = 0.0
    for entry in args.panel:
        title, path = entry.split("=", 1)
        design = read_def(path, sizes)
        if "die" not in design or not design["macros"]:
            sys.exit(f"floorplan_picture: no die or macros in {path}")
        svg, height, panel_width = panel(design, title, top)
        body += svg
        top += height
        width = max(width, panel_width)

    with tempfile.TemporaryDirectory() as folder:
        source = os.path.join(folder, "floorplan.svg")
        with open(source, "w") as svg_file:
            svg_file.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{top:.0f}">\n')
            svg_file.write(f'<rect width="{width:.0f}" height="{top:.0f}" fill="#ffffff"/>\n')
            svg_file.write("\n".join(body))
            svg_file.write("\n</svg>\n")
        subprocess.run(["convert", source, "-colors", "64", "PNG8:" + args.output], check=True)
    print(f"floorplan_picture: {args.output}, {len(args.panel)} panels")


if __name__ == "__main__":
    main()
