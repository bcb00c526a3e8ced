#!/usr/bin/env python3

import argparse
import collections
import os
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


def kit_lefs(masters):
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("cell_kinds: FAIL, PDK_ROOT is not set, so the kit's LEF can't be read")
    refs = os.path.join(root, "ihp-sg13g2", "libs.ref")
    paths = [os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    for master in sorted(set(masters)):
        if is_macro(master):
            paths.append(os.path.join(refs, "sg13g2_sram", "lef", f"{master}.lef"))
    return paths


def read_lef(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"cell_kinds: FAIL, no LEF at {path}")
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"area": None, "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macros[macro]["area"] = float(words[1]) * float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macros[macro]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        if macros[macro]["area"] is None:
                            sys.exit(f"cell_kinds: FAIL, {macro} in {path} has no SIZE")
                        macro = None
    return macros


def cell_areas(masters):
    library = read_lef(kit_lefs(masters))
    missing = sorted(set(masters) - set(library))
    if missing:
        sys.exit(f"cell_kinds: FAIL, masters missing from the kit's LEF: {' '.join(missing[:5])}")
    return library


def read_def_nets(path):
    pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    inside = False
    entry = None
    with open(path) as layout:
        for line in layout:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.lstrip()
            if stripped.startswith("- "):
                if entry is not None:
                    sys.exit(f"cell_kinds: FAIL, unparsed net in {path}: {entry[:80]}")
                entry = stripped[2:]
            elif entry is not None:
                entry += " " + stripped
            if entry is not None and (" + " in entry or entry.rstrip().endswith(";")):
                head = re.split(r"\s\+\s|;", entry, maxsplit=1)[0]
                name, _, rest = head.partition(" ")
                pins = [(unescape(inst), pin) for inst, pin in pair.findall(rest)]
                if pair.sub("", rest).strip():
                    sys.exit(f"cell_kinds: FAIL, unparsed net in {path}: {head[:80]}")
                yield unescape(name), pins
                entry = None
    if not inside:
        sys.exit(f"cell_kinds: FAIL, {path} has no NETS section")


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

    library = cell_areas(list(synthesized.values()) + list(layout.values()))

    def area(master):
        return library[master]["area"]

    # SYNTHESIZED CELLS
    kept = [name for name in synthesized if name in layout and not is_macro(synthesized[name])]
    removed = collections.Counter()
    removed_area = collections.Counter()
    for name, master in synthesized.items():
        if name not in layout and not is_macro(master):
            removed[synthesized_kind(master)] += 1
            removed_area[synthesized_kind(master)] += area(master)
    lost_macros = [name for name in synthesized if is_macro(synthesized[name]) and name not in layout]
    if lost_macros:
        sys.exit(f"cell_kinds: FAIL, macros missing from the layout: {' '.join(lost_macros[:5])}")
    scan = sum(1 for name in kept
               if re.fullmatch(REGISTER, synthesized[name]) and layout[name].startswith("sg13g2_sdf"))
    resized = sum(1 for name in kept if synthesized[name] != layout[name]) - scan
    kept_growth = sum(area(layout[name]) - area(synthesized[name]) for name in kept)

    # ADDED CELLS
    added = collections.Counter()
    added_area = collections.Counter()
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
        added_area[kind] += area(master)
        masters[kind][master] += 1
    if unknown:
        print(f"cell_kinds: FAIL, {len(unknown)} added instances of no known kind:", file=sys.stderr)
        for entry in unknown[:20]:
            print(f"  {entry}", file=sys.stderr)
        sys.exit(1)

    # TABLE
    synthesized_cells = sum(1 for master in synthesized.values() if not is_macro(master))
    synthesized_area = sum(area(master) for master in synthesized.values() if not is_macro(master))
    routed = [master for name, master in layout.items()
              if not is_macro(master) and classify(name, master, layout) not in NOT_LOGIC]
    routed_cells = len(routed)
    routed_area = sum(area(master) for master in routed)
    added_logic = sum(count for kind, count in added.items() if kind not in NOT_LOGIC)
    added_logic_area = sum(value for kind, value in added_area.items() if kind not in NOT_LOGIC)
    if synthesized_cells - sum(removed.values()) + added_logic != routed_cells:
        sys.exit("cell_kinds: FAIL, the kinds do not add up to the routed cell count")
    balance = synthesized_area - sum(removed_area.values()) + kept_growth + added_logic_area
    if abs(balance - routed_area) > 0.01:
        sys.exit("cell_kinds: FAIL, the kinds do not add up to the routed cell area")

    rows = [("synthesized standard cells", "", synthesized_cells, synthesized_area)]
    rows += [(f"removed {kind}", "", -count, -removed_area[kind]) for kind, count in sorted(removed.items())]
    rows.append(("kept cells resized or swapped to scan flops", "", None, kept_growth))
    for kind, _, _ in RULES:
        if kind in NOT_LOGIC:
            continue
        common = ", ".join(f"{master} {count}" for master, count in masters[kind].most_common(3))
        rows.append((f"added {kind}", common, added[kind], added_area[kind]))
    rows.append(("routed standard cells", "", routed_cells, routed_area))
    for kind in NOT_LOGIC:
        rows.append((f"{kind}, not counted", "", added[kind], added_area[kind]))

    width = max(len(row[0]) for row in rows)
    masters_width = max(len(row[1]) for row in rows + [("", "most used masters")])
    rule = f"{'=' * width}  {'=' * masters_width}  {'=' * 8}  {'=' * 12}"
    lines = [rule, f"{'kind':<{width}}  {'most used masters':<{masters_width}}  {'cells':>8}  {'area um2':>12}",
             rule]
    for kind, common, count, value in rows:
        cells = "" if count is None else f"{count:,}"
        lines.append(f"{kind:<{width}}  {common:<{masters_width}}  {cells:>8}  {value:>12,.0f}")
    lines.append(rule)
    lines.append("")
    lines.append(f"Kept from synthesis: {len(kept):,} cells, of which {resized:,} resized "
                 f"and {scan:,} registers swapped to scan flops.")
    table = "\n".join(lines) + "\n"

    print(table, end="")
    if args.out:
        with open(args.out, "w") as out:
            out.write(table)
    print(f"cell_kinds: PASS, {routed_cells:,} routed cells of {routed_area:,.1f} um2 "
          f"from {synthesized_cells:,} synthesized")


if __name__ == "__main__":
    main()
