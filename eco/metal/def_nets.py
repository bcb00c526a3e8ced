"""Reads the NETS section of a DEF, finds nets next to router markers and splices routed nets."""

import argparse
import re
import sys

HELD = ("Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopMetal2")


def sections(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    return start, end


def read_nets(text):
    start, end = sections(text)
    body = text[text.index("\n", start + 1) + 1:end + 1]
    nets = {}
    for statement in re.split(r"(?<= ;)\n", body):
        found = re.match(r"\s*- (\S+)", statement)
        if found:
            nets[found[1]] = statement
    return nets


def held_layers(statement, via_layers):
    """Layers at or above Via3 that the net's routing uses."""
    used = set(re.findall(r"(?:ROUTED|NEW|FIXED) (\w+)", statement))
    for via in re.findall(r"\) (\w+)(?=\s|$)", statement):
        used |= set(via_layers.get(via, []))
    return sorted(used & set(HELD))


def via_layers(text):
    layers = {}
    for name, bottom, cut, top in re.findall(r"- (\S+) .*?\+ LAYERS (\S+) (\S+) (\S+)", text[:text.index("\nCOMPONENTS ")]):
        layers[name] = [bottom, cut, top]
    for number in (1, 2, 3, 4):
        upper = f"Metal{number + 1}" if number < 4 else "Metal5"
        for name in (f"Via{number}_XY", f"Via{number}_YX", f"Via{number}_XX", f"Via{number}_YY"):
            layers.setdefault(name, [f"Metal{number}", f"Via{number}", upper])
    return layers


def segments(statement, layers=None):
    """Every wire of a net as a box of its two end points, in database units."""
    found = []
    for path in re.split(r"\+ ROUTED|\+ FIXED|\bNEW\b", statement)[1:]:
        if layers and path.split()[0] not in layers:
            continue
        last = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            found.append((min(x, (last or (x, y))[0]), min(y, (last or (x, y))[1]),
                          max(x, (last or (x, y))[0]), max(y, (last or (x, y))[1])))
            last = (x, y)
    return found


def neighbours(def_path, report, margin, skip, layers=None):
    text = open(def_path).read()
    nets, vias = read_nets(text), via_layers(text)
    # A branch net's held wiring lands on pins that its routing session left off, and its new
    # stubs stand apart from that wiring there, so those markers are not faults of the layout.
    markers = []
    for kind, sources, box in re.findall(r"violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)", open(report).read()):
        if kind.strip() == "Min Area" or "iterm:" in sources:
            continue
        numbers = re.findall(r"-?\d+(?:\.\d+)?", box.split(" on ")[0])
        markers.append(tuple(int(float(value) * 1000) for value in numbers[:4]))
    near, held = set(), set()
    for name, statement in nets.items():
        if name in skip:
            continue
        for a1, b1, a2, b2 in segments(statement, layers):
            if any(a1 <= x2 + margin and x1 - margin <= a2 and b1 <= y2 + margin and y1 - margin <= b2
                   for x1, y1, x2, y2 in markers):
                (held if held_layers(statement, vias) else near).add(name)
                break
    return sorted(near), sorted(held)


def via_points(statement):
    return set(re.findall(r"\( (-?\d+) (-?\d+) \) (Via\d)_\w+", statement))


def without_repeats(wiring, held):
    """A branch's wiring without the vias that its held wiring already has at the same point."""
    # The router lands its own via on the anchor pin where the held wiring has one, and the two
    # cuts then read as a cut short. Where it lands one track away and bridges to the held via on
    # Metal1, the bridge came within spacing of a rail or a neighbour, so that via and bridge give
    # way to a Metal2 jog onto the held via, which makes the same contact with the pin.
    repeats = via_points(held)
    held_cuts = {(x, y) for x, y, cut in repeats if cut == "Via1"}
    ending = " ;" if wiring.endswith(";") else ""
    elements = wiring.removesuffix(";").rstrip().split("\n      NEW ")
    bridges = {}
    for element in elements:
        bridge = re.fullmatch(r"Metal1 \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)\s*", element)
        if bridge:
            start = (bridge[1], bridge[2])
            end = (bridge[1] if bridge[3] == "*" else bridge[3], bridge[2] if bridge[4] == "*" else bridge[4])
            if end in held_cuts and start not in held_cuts:
                bridges[start] = end
    kept = []
    for element in elements:
        lone_via = re.fullmatch(r"\w+ \( -?\d+ -?\d+ \) Via\d_\w+\s*", element)
        if lone_via and via_points(element) <= repeats:
            continue
        start = re.match(r"Metal1 \( (-?\d+) (-?\d+) \)", element)
        if start and (start[1], start[2]) in bridges:
            continue
        kept.append(element)
    for (x, y), (a, b) in bridges.items():
        kept.append(f"Metal2 ( {x} {y} ) ( {'*' if a == x else a} {'*' if b == y else b} )")
    return "\n      NEW ".join(kept) + ending


def splice(patched, routed, names, out, branches=()):
    text = open(patched).read()
    new = read_nets(open(routed).read())
    start, end = sections(text)
    head, body, tail = text[:start], text[start:end + 1], text[end + 1:]
    nets = read_nets(text)
    missing = [name for name in names if name not in new or name not in nets]
    if missing:
        sys.exit(f"splice: {len(missing)} nets missing, first {missing[0]}")
    for name in names:
        if name in branches:
            wiring = new[name].split("+ ROUTED", 1)
            if len(wiring) < 2 or "+ ROUTED" not in nets[name]:
                sys.exit(f"splice: the branch of {name} or its wiring is missing")
            joined = nets[name][:-len(" ;")] + "\n      NEW " + without_repeats(wiring[1].strip(), nets[name])
            body = body.replace(nets[name], joined, 1)
        else:
            body = body.replace(nets[name], new[name], 1)
    open(out, "w").write(head + body + tail)
    print(f"splice: {len(names)} nets, {len(set(branches) & set(names))} of them as branches")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", required=True, help="nets to route, one a line")
    parser.add_argument("--markers", help="router report whose neighbours are added to --nets")
    parser.add_argument("--any-layer", action="store_true", help="add neighbours with held layers too")
    parser.add_argument("--layers", type=lambda text: text.split(","), help="only wires on these layers count")
    parser.add_argument("--margin", type=int, default=1500)
    parser.add_argument("--held", help="file that lists the touched nets with held layers")
    parser.add_argument("--routed", help="DEF of the routing session, spliced into --def")
    parser.add_argument("--branches", help="nets that keep their wiring and take the routed wiring as a branch")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    names = [line.strip() for line in open(arguments.nets) if line.strip()]
    if arguments.markers:
        near, held = neighbours(arguments.def_path, arguments.markers, arguments.margin, set(names), arguments.layers)
        added = near + held if arguments.any_layer else near
        print(f"neighbours: {len(added)} nets added, {len(near) + len(held) - len(added)} with held layers left: {' '.join(held)}")
        open(arguments.nets, "a").write("".join(name + "\n" for name in added))
    elif arguments.held:
        text = open(arguments.def_path).read()
        nets, vias = read_nets(text), via_layers(text)
        with open(arguments.held, "w") as file:
            for name in names:
                layers = held_layers(nets.get(name, ""), vias)
                file.write(f"{name} {' '.join(layers) or '-'}\n")
    else:
        branches = set()
        if arguments.branches:
            branches = {line.split()[0] for line in open(arguments.branches) if line.strip()}
        splice(arguments.def_path, arguments.routed, names + sorted(branches - set(names)), arguments.out, branches)
