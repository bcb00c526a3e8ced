"""Sums the global route's overflow by area: the gaps between the banks of each bank row, and
the rest of the core. Reads the congestion report and the bank SRAMs' places from a DEF."""
import re
import sys

congestion_file, def_file = sys.argv[1:3]

units = 1000
banks = []
sizes = {"RM_IHPSG13_2P_256x32_c2_bm_bist": (702.83, 136.97)}
with open(def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        found = re.search(r"(RM_IHPSG13_2P_\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", line)
        if found:
            width, height = sizes[found.group(1)]
            x, y = int(found.group(2)) / units, int(found.group(3)) / units
            banks.append((x, y, x + width, y + height))
if not banks:
    sys.exit("overflow_areas: FAIL no bank SRAM found in " + def_file)

rows = {}
for box in banks:
    rows.setdefault(box[1], []).append(box)
gaps = []
for number, bottom in enumerate(sorted(rows)):
    members = sorted(rows[bottom])
    for west, east in zip(members, members[1:]):
        gaps.append((f"row {number} gaps", west[2], west[1], east[0], west[3]))

totals = {}
cells = 0
with open(congestion_file) as handle:
    text = handle.read()
for capacity, usage, x1, y1, x2, y2 in re.findall(
        r"capacity:(\d+) usage:(\d+) congestion:\d+\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
    over = max(0, int(usage) - int(capacity))
    x = (float(x1) + float(x2)) / 2
    y = (float(y1) + float(y2)) / 2
    area = "elsewhere"
    for name, gx1, gy1, gx2, gy2 in gaps:
        if gx1 <= x <= gx2 and gy1 <= y <= gy2:
            area = name
    totals[area] = totals.get(area, 0) + over
    cells += 1
if cells == 0 and "violation type" in text:
    sys.exit("overflow_areas: FAIL no entry of the congestion report could be read")
for area in sorted(totals):
    print(f"overflow_areas: {area} {totals[area]} tracks")
print(f"overflow_areas: total {sum(totals.values())} tracks on {cells} gcell edges")
