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
        for name in (f"Via{number}_XY", f"Via{number}_YX", f"Via{number}_XX", f"Via{number}_YY", f"Via{number}_s"):
            layers.setdefault(name, [f"Metal{number}", f"Via{number}", upper])
            layers.setdefault(name + "_s", [f"Metal{number}", f"Via{number}", upper])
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


def shapes(wiring, vias):
    """Every element of a net's wiring as (metal, box, points), in database units.

    A wire is its centre line, a patch its rectangle and a via its point on both metals."""
    found = []
    for path in re.split(r"\+ ROUTED|\+ FIXED|\bNEW\b", wiring):
        words = path.split()
        if not words or not re.fullmatch(r"(Top)?Metal\d", words[0]):
            continue
        layer, points, last = words[0], [], None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path.split("RECT")[0]):
            last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)) if last else (int(x), int(y))
            points.append(last)
        rect = re.search(r"RECT \( (\S+) (\S+) (\S+) (\S+) \)", path)
        via = re.search(r"\) (\w+)\s*;?\s*$", path)
        if rect:
            (x, y), (dx1, dy1, dx2, dy2) = points[0], map(int, rect.groups())
            found.append((layer, (x + dx1, y + dy1, x + dx2, y + dy2), points[:1]))
        elif via and via[1] in vias:
            (x, y) = points[-1]
            for metal in (vias[via[1]][0], vias[via[1]][2]):
                found.append((metal, (x, y, x, y), [(x, y)]))
        else:
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                found.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), [(x1, y1), (x2, y2)]))
    return found


def contacts(branch, held, vias):
    """Points at which a branch's wiring meets its net's held wiring, each on its metal."""
    inside = lambda point, box: box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]
    new, old = shapes(branch, vias), shapes(held, vias)
    found = set()
    for first, second in ((new, old), (old, new)):
        for metal, _, points in first:
            for point in points:
                if any(layer == metal and inside(point, box) for layer, box, _ in second):
                    found.add((metal, point))
    # Points on one metal within 0.6 um of each other, or at one place on two metals, are one
    # joint, as where a branch's wire runs along the held wire or onto a pin stub.
    joints = []
    for metal, point in sorted(found):
        near = [joint for joint in joints if any(point == other or (layer == metal and
                abs(point[0] - other[0]) + abs(point[1] - other[1]) <= 600) for layer, other in joint)]
        merged = {(metal, point)}.union(*near)
        joints = [joint for joint in joints if joint not in near] + [merged]
    return joints


def on_wire(point, held, layer):
    return any(box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]
               for metal, box, points in held if metal == layer and len(points) == 2)


def without_repeats(wiring, held, vias):
    """A branch's wiring without the vias that its held wiring already has at the same point."""
    # The router lands its own via on the anchor pin where the held wiring has one, and the two
    # cuts then read as a cut short. Where it lands one track away and bridges to the held via on
    # Metal1, the bridge came within spacing of a rail or a neighbour, so that via and bridge give
    # way to a Metal2 jog onto the held via, which makes the same contact with the pin.
    repeats = via_points(held)
    held_cuts = {(x, y) for x, y, cut in repeats if cut == "Via1"}
    held_shapes = shapes(held, vias)
    ending = " ;" if wiring.endswith(";") else ""
    elements = wiring.removesuffix(";").rstrip().split("\n      NEW ")
    new_cuts = {(x, y) for x, y, cut in via_points(wiring) if cut == "Via1"}
    bridges, dropped, ends, spans = {}, set(), set(), []
    for element in elements:
        bridge = re.fullmatch(r"Metal1 \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)\s*", element)
        if not bridge:
            continue
        start = (bridge[1], bridge[2])
        end = (bridge[1] if bridge[3] == "*" else bridge[3], bridge[2] if bridge[4] == "*" else bridge[4])
        box = [(min(int(start[i]), int(end[i])), max(int(start[i]), int(end[i]))) for i in (0, 1)]
        crossed = [cut for cut in held_cuts if all(low <= int(cut[i]) <= high for i, (low, high) in enumerate(box))]
        # Where the router's via at the bridge's far end stands on the held Metal2 itself, the
        # bridge and that via close a loop through the pin, which the extractor can read as an
        # open branch. The held Metal2 already joins the branch there, so both go.
        looped = [point for point in (start, end) if point in new_cuts and point not in held_cuts
                  and on_wire(tuple(map(int, point)), held_shapes, "Metal2")]
        if crossed and looped:
            dropped.add(element)
            ends.add(looped[0])
            spans.append(box)
        elif (start in held_cuts) != (end in held_cuts):
            away, cut = (start, end) if end in held_cuts else (end, start)
            dropped.add(element)
            ends.add(away)
            bridges[away] = cut
    kept = []
    for element in elements:
        lone_via = re.fullmatch(r"\w+ \( -?\d+ -?\d+ \) Via\d_\w+\s*", element)
        if lone_via and via_points(element) <= repeats:
            continue
        start = re.match(r"Metal1 \( (-?\d+) (-?\d+) \)", element)
        if element in dropped or (start and (start[1], start[2]) in ends):
            continue
        if start and "RECT" in element and any(low <= int(start[1]) <= high and bottom <= int(start[2]) <= top
                                               for (low, high), (bottom, top) in spans):
            continue
        kept.append(element)
    for (x, y), (a, b) in bridges.items():
        kept.append(f"Metal2 ( {x} {y} ) ( {'*' if a == x else a} {'*' if b == y else b} )")
        kept.extend(jog_fills((int(a), int(b)), held_shapes, held))
    return "\n      NEW ".join(kept) + ending


def jog_fills(point, held_shapes, held):
    """Metal2 fills between a jog's end and the held Via2 pads on the same held wire."""
    # A Via2 pad is 0.21 um across and the Metal2 wire 0.20, so a jog that meets the held wire
    # within 0.21 um of such a pad leaves a 5 nm notch between them, which the deck reads as
    # Metal2 spacing (M2.b). Widening the wire to the pad's width between the two closes it.
    fills = []
    x, y = point
    for vx, vy, cut in via_points(held):
        vx, vy = int(vx), int(vy)
        if cut != "Via2" or (vx, vy) == point or abs(vx - x) + abs(vy - y) > 600:
            continue
        if vx == x and on_wire((x, (y + vy) // 2), held_shapes, "Metal2"):
            fills.append(f"Metal2 ( {x} {y} ) RECT ( -105 {min(0, vy - y)} 105 {max(0, vy - y)} )")
        elif vy == y and on_wire(((x + vx) // 2, y), held_shapes, "Metal2"):
            fills.append(f"Metal2 ( {x} {y} ) RECT ( {min(0, vx - x)} -105 {max(0, vx - x)} 105 )")
    return fills


def splice(patched, routed, names, out, branches=()):
    text = open(patched).read()
    new = read_nets(open(routed).read())
    start, end = sections(text)
    head, body, tail = text[:start], text[start:end + 1], text[end + 1:]
    nets, vias = read_nets(text), via_layers(text)
    missing = [name for name in names if name not in new or name not in nets]
    if missing:
        sys.exit(f"splice: {len(missing)} nets missing, first {missing[0]}")
    loops = []
    for name in names:
        if name in branches:
            wiring = new[name].split("+ ROUTED", 1)
            if len(wiring) < 2 or "+ ROUTED" not in nets[name]:
                sys.exit(f"splice: the branch of {name} or its wiring is missing")
            branch = without_repeats(wiring[1].strip(), nets[name], vias)
            joins = contacts(branch, nets[name], vias)
            if len(joins) > 1:
                loops.append(f"{name} at " + ", ".join(f"{metal} ({x} {y})" for metal, (x, y) in
                                                       (min(joint) for joint in joins)))
            joined = nets[name][:-len(" ;")] + "\n      NEW " + branch
            body = body.replace(nets[name], joined, 1)
        else:
            body = body.replace(nets[name], new[name], 1)
    # A branch that meets its held wiring at two points closes a loop, which the extractor breaks
    # at a point of its own choosing, so the branch can read as open.
    if loops:
        sys.exit(f"splice: {len(loops)} branches close a loop with their held wiring: " + "; ".join(loops))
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
