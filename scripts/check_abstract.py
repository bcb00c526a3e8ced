#!/usr/bin/env python3

import argparse
import re
import sys

# EDGES BY PORT
# The lanes are south, the tower sums north or east by revision, the rest west.
def expected_edge(name, sum_edge):
    if re.match(r"^tc\d_", name):
        return "south"
    if name.startswith("ts_"):
        return sum_edge
    if re.match(r"^(axi_|scan_|test_mode$|clk$|rst_n$)", name):
        return "west"
    return None


def read_abstract(path):
    size = None
    pins = {}
    pin = None
    use = {}
    names = []
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                names.append(("MACRO", macro))
            elif words[0] == "FOREIGN" and len(words) > 1 and pin is None:
                names.append(("FOREIGN", words[1]))
            elif words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "USE" and pin:
                use[pin] = words[1]
            elif words[0] == "RECT" and pin:
                pins[pin].append([float(word) for word in words[1:5]])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and macro is not None and pin is None:
                names.append(("END", words[1]))
                macro = None
    return size, pins, use, names


# CELL NAME
# The macro, its GDS structure and its closing line must all carry the cell's name, and the
# abstract must hold that one macro alone.
def name_faults(names, cell):
    macros = [name for keyword, name in names if keyword == "MACRO"]
    if len(macros) != 1:
        return [f"{len(macros)} macros, wanted {cell} alone"]
    faults = [f"{keyword} {name}, wanted {cell}" for keyword, name in names if name != cell]
    if ("END", macros[0]) not in names:
        faults.append(f"macro {macros[0]} has no END line")
    return faults


def edge_of(rect, size):
    x0, y0, x1, y1 = rect
    width, height = size
    if y0 <= 0.0:
        return "south"
    if y1 >= height:
        return "north"
    if x0 <= 0.0:
        return "west"
    if x1 >= width:
        return "east"
    return "inside"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sum-edge", choices=["north", "east"], required=True)
    parser.add_argument("--macro", help="cell name that the abstract must carry")
    parser.add_argument("lef")
    args = parser.parse_args()

    size, pins, use, names = read_abstract(args.lef)
    if size is None or not pins:
        sys.exit(f"check_abstract: no SIZE or no PIN in {args.lef}")

    wrong_names = name_faults(names, args.macro) if args.macro else []
    for fault in wrong_names:
        print(f"check_abstract: FAIL {fault}")

    faults = []
    counts = {}
    for name, rects in sorted(pins.items()):
        if use.get(name) in ("POWER", "GROUND"):
            continue
        want = expected_edge(name.replace("\\", ""), args.sum_edge)
        edges = {edge_of(rect, size) for rect in rects}
        if want is None or edges != {want}:
            faults.append(f"{name} on {', '.join(sorted(edges)) or 'no shape'}, wanted {want}")
        counts[want] = counts.get(want, 0) + 1

    for fault in faults[:20]:
        print(f"check_abstract: FAIL {fault}")
    summary = ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items(), key=str))
    if faults:
        print(f"check_abstract: FAIL {len(faults)} pins off their edge (wanted {summary})")
    if faults or wrong_names:
        sys.exit(1)
    named = f", macro {args.macro}" if args.macro else ""
    print(f"check_abstract: PASS {sum(counts.values())} signal pins on their edges ({summary}), "
          f"tower sums {args.sum_edge}{named}")


if __name__ == "__main__":
    main()
