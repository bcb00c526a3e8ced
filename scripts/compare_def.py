#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

COMPONENT = re.compile(
    r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?", re.S)


def fail(message):
    print(f"compare_def: FAIL {message}")
    sys.exit(1)


# COMPONENTS
# Each entry runs from its dash to its semicolon and may span lines.
def read_components(path):
    components = {}
    inside = False
    entry = ""
    with open(path) as source:
        for line in source:
            if not inside:
                if line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            entry += line
            if ";" not in line:
                continue
            found = COMPONENT.match(entry.strip())
            if not found:
                fail(f"{path}: component not read: {entry.strip()[:80]}")
            name, master, status, x, y, orient = found.groups()
            place = (status, int(x), int(y), orient) if status else ("UNPLACED",)
            components[name] = (master, place)
            entry = ""
    if not inside:
        fail(f"{path}: no COMPONENTS section")
    return components


def matches(master, patterns):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)


parser = argparse.ArgumentParser()
parser.add_argument("start", help="DEF of the frozen layout")
parser.add_argument("final", help="DEF after the ECO")
parser.add_argument("--macro", action="append", default=["RM_IHPSG13_*"],
                    help="master pattern of the macros")
parser.add_argument("--ignore", action="append", default=["sg13g2_fill_*", "sg13g2_decap_*"],
                    help="master pattern of fill and tap cells, which are not counted")
parser.add_argument("--limit", type=float, default=4.0,
                    help="most added and moved cells, in percent of the start's standard cells")
arguments = parser.parse_args()

start = read_components(arguments.start)
final = read_components(arguments.final)

# MACROS
def describe(component):
    master, place = component
    return " ".join([master] + [str(value) for value in place])


faults = []
macros = [name for name, (master, _) in start.items() if matches(master, arguments.macro)]
for name in sorted(macros):
    if name not in final:
        faults.append(f"macro {name} is gone")
    elif final[name] != start[name]:
        faults.append(f"macro {name} was {describe(start[name])} and is {describe(final[name])}")
for name, (master, _) in final.items():
    if matches(master, arguments.macro) and name not in start:
        faults.append(f"macro {name} is new")
if faults:
    for fault in faults[:20]:
        print(f"compare_def: {fault}")
    fail(f"{len(faults)} macros differ")
print(f"compare_def: {len(macros)} macros in place and orientation unchanged")


# STANDARD CELLS
# A resized cell that legalization shifted counts as resized and as moved.
def standard(components):
    return {name: value for name, value in components.items()
            if not matches(value[0], arguments.macro) and not matches(value[0], arguments.ignore)}


before = standard(start)
after = standard(final)
added = sorted(set(after) - set(before))
removed = sorted(set(before) - set(after))
kept = set(before) & set(after)
resized = sorted(name for name in kept if after[name][0] != before[name][0])
moved = sorted(name for name in kept if after[name][1] != before[name][1])
shifted = len(set(resized) & set(moved))

print(f"compare_def: {len(before)} standard cells at the start and {len(after)} at the end, "
      f"fill left out")
print(f"compare_def: {len(added)} added, {len(moved)} moved ({shifted} of them resized), "
      f"{len(resized)} resized, {len(removed)} removed")
for label, names in (("added", added), ("moved", moved), ("resized", resized), ("removed", removed)):
    if names:
        print(f"compare_def:   {label} first: {' '.join(names[:5])}")

if not before:
    fail("the start has no standard cells")
share = 100.0 * (len(added) + len(moved)) / len(before)
limit = int(arguments.limit * len(before) / 100.0)
print(f"compare_def: added and moved {len(added) + len(moved)} of {len(before)} "
      f"({share:.2f}%), at most {arguments.limit:g}% ({limit})")
if share > arguments.limit:
    fail(f"{share:.2f}% of the standard cells added or moved, over {arguments.limit:g}%")
print("compare_def: PASS")
