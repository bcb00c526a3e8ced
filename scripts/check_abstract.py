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
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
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
    return size, pins, use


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
    parser.add_argument("lef")
    args = parser.parse_args()

    size, pins, use = read_abstract(args.lef)
    if size is None or not pins:
        sys.exit(f"check_abstract: no SIZE or no PIN in {args.lef}")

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
        sys.exit(1)
    print(f"check_abstract: PASS {sum(counts.values())} signal pins on their edges ({summary}), "
          f"tower sums {args.sum_edge}")


if __name__ == "__main__":
    main()
