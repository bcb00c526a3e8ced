#!/usr/bin/env python3

import argparse
import collections
import re
import sys

BUFFER = r"sg13g2_buf_\d+"
INVERTER = r"sg13g2_inv_\d+"
DELAY = r"sg13g2_dlygate4sd\d_1"
TIE = r"sg13g2_tie(hi|lo)"
REGISTER = r"sg13g2_s?dfrbpq?_\d+"
CLOCK_GATE = r"sg13g2_s?lgcp_1"
FILL = r"sg13g2_(fill|decap)_\d+"

# Gates that timing repair builds when it restructures a cone. Registers, clock gates, ties,
# fill and diodes never come from there.
GATE = r"sg13g2_(?!s?dfrbp|s?lgcp|tie|fill|decap|antenna|sighold|dlhq|dllr)\w+"

# KINDS
# Each added instance must match exactly one rule by name and master. The patterns follow the
# names that the flow's steps give their cells.
RULES = [
    ("clock buffers", r"clkbuf_\S+", f"{BUFFER}|{INVERTER}"),
    ("clock delay buffers", r"axi_aclk_delay\d+", BUFFER),
    ("clock gates", r"\S+", CLOCK_GATE),
    ("port buffers", r"(input|output)\d+", f"{BUFFER}|{DELAY}"),
    ("timing repair buffers", r"rebuffer\d+", f"{BUFFER}|{INVERTER}|{DELAY}"),
    ("slew, load, fanout and wire buffers", r"(fanout|load_slew|max_cap|wire)\d+", f"{BUFFER}|{INVERTER}|{DELAY}"),
    ("hold and delay cells", r"hold\d+", f"{BUFFER}|{DELAY}"),
    ("restructured gates", r"remap\d+", GATE),
    ("ties", r"\S+_\d+", TIE),
    ("antenna diodes", r"ANTENNA_\S+", r"sg13g2_antennanp"),
    ("fill", r"FILLER_\d+_\d+", FILL),
    ("taps", r"TAP_\S+", r"sg13g2_\w*tap\w*"),
]
NOT_LOGIC = ("fill", "taps")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_netlist(path):
    cells = {}
    pattern = re.compile(r"\s*((?:sg13g2_|RM_)\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                name = match[2]
                cells[name[1:] if name.startswith("\\") else name] = match[1]
    if not cells:
        sys.exit(f"cell_kinds: FAIL, no cell instances in {path}")
    return cells


def read_def(path):
    cells = {}
    declared = None
    text = ""
    with open(path) as layout:
        inside = False
        for line in layout:
            if line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                text += line
    if declared is None:
        sys.exit(f"cell_kinds: FAIL, {path} has no COMPONENTS section")
    for entry in text.split(";"):
        words = entry.split()
        if not words:
            continue
        if len(words) < 3 or words[0] != "-":
            sys.exit(f"cell_kinds: FAIL, unparsed component in {path}: {entry.strip()[:80]}")
        cells[unescape(words[1])] = words[2]
    if len(cells) != declared:
        sys.exit(f"cell_kinds: FAIL, {path} declares {declared} components and holds {len(cells)}")
    return cells


def is_macro(master):
    return master.startswith("RM_")


def classify(name, master, layout):
    for kind, name_pattern, master_pattern in RULES:
        if re.fullmatch(name_pattern, name) and re.fullmatch(master_pattern, master):
            # A tie split off by the placer carries the name of the pin's instance.
            if kind == "ties" and re.sub(r"_\d+$", "", name) not in layout:
                continue
            return kind
    return None


def synthesized_kind(master):
    if re.fullmatch(BUFFER, master):
        return "buffers"
    if re.fullmatch(INVERTER, master):
        return "inverters"
    if re.fullmatch(TIE, master):
        return "ties"
    return "gates"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("layout")
    parser.add_argument("--out")
    args = parser.parse_args()

    synthesized = read_netlist(args.netlist)
    layout = read_def(args.layout)

    # SYNTHESIZED CELLS
    kept = [name for name in synthesized if name in layout and not is_macro(synthesized[name])]
    removed = collections.Counter(
        synthesized_kind(synthesized[name]) for name in synthesized
        if name not in layout and not is_macro(synthesized[name]))
    lost_macros = [name for name in synthesized if is_macro(synthesized[name]) and name not in layout]
    if lost_macros:
        sys.exit(f"cell_kinds: FAIL, macros missing from the layout: {' '.join(lost_macros[:5])}")
    scan = sum(1 for name in kept
               if re.fullmatch(REGISTER, synthesized[name]) and layout[name].startswith("sg13g2_sdf"))
    resized = sum(1 for name in kept if synthesized[name] != layout[name]) - scan

    # ADDED CELLS
    added = collections.Counter()
    masters = collections.defaultdict(collections.Counter)
    unknown = []
    for name, master in layout.items():
        if name in synthesized:
            continue
        kind = classify(name, master, layout)
        if kind is None:
            unknown.append(f"{name} ({master})")
            continue
        added[kind] += 1
        masters[kind][master] += 1
    if unknown:
        print(f"cell_kinds: FAIL, {len(unknown)} added instances of no known kind:", file=sys.stderr)
        for entry in unknown[:20]:
            print(f"  {entry}", file=sys.stderr)
        sys.exit(1)

    # TABLE
    synthesized_cells = sum(1 for master in synthesized.values() if not is_macro(master))
    routed_cells = sum(1 for name, master in layout.items()
                       if not is_macro(master) and classify(name, master, layout) not in NOT_LOGIC)
    added_logic = sum(count for kind, count in added.items() if kind not in NOT_LOGIC)
    if synthesized_cells - sum(removed.values()) + added_logic != routed_cells:
        sys.exit("cell_kinds: FAIL, the kinds do not add up to the routed cell count")

    rows = [("synthesized standard cells", "", synthesized_cells)]
    rows += [(f"removed {kind}", "", -count) for kind, count in sorted(removed.items())]
    for kind, _, _ in RULES:
        if kind in NOT_LOGIC:
            continue
        common = ", ".join(f"{master} {count}" for master, count in masters[kind].most_common(3))
        rows.append((f"added {kind}", common, added[kind]))
    rows.append(("routed standard cells", "", routed_cells))
    for kind in NOT_LOGIC:
        rows.append((f"{kind}, not counted", "", added[kind]))

    width = max(len(row[0]) for row in rows)
    masters_width = max(len(row[1]) for row in rows + [("", "most used masters", 0)])
    rule = f"{'=' * width}  {'=' * masters_width}  {'=' * 8}"
    lines = [rule, f"{'kind':<{width}}  {'most used masters':<{masters_width}}  {'cells':>8}", rule]
    lines += [f"{kind:<{width}}  {common:<{masters_width}}  {count:>8,}" for kind, common, count in rows]
    lines.append(rule)
    lines.append("")
    lines.append(f"Kept from synthesis: {len(kept):,} cells, of which {resized:,} resized "
                 f"and {scan:,} registers swapped to scan flops.")
    table = "\n".join(lines) + "\n"

    print(table, end="")
    if args.out:
        with open(args.out, "w") as out:
            out.write(table)
    print(f"cell_kinds: PASS, {routed_cells:,} routed cells from {synthesized_cells:,} synthesized")


if __name__ == "__main__":
    main()
