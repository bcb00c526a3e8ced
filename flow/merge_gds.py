import os
import re
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")


# routed and merged are given on the command line with -rd.
def fail(message):
    print(f"merge_gds: FAIL {message}")
    sys.exit(1)


# MASTERS IN THE DEF
masters = set()
with open(routed) as source:
    inside = False
    for line in source:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            found = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if found:
                masters.add(found.group(1))
srams = sorted(name for name in masters if name.startswith("RM_IHPSG13_"))

# READER SETTINGS
# The technology's LEF/DEF settings give the layer map. Every cell of the DEF is taken from the
# kit's GDS, and its LEF serves only to place it.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(kit, "sg13g2_sram", "lef", f"{name}.lef") for name in srams]
config.macro_layout_files = [
    os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
] + [os.path.join(kit, "sg13g2_sram", "gds", f"{name}.gds") for name in srams]
config.macro_resolution_mode = 2

# MERGE
layout = pya.Layout()
layout.read(routed, options)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells")
top = tops[0]

# Every master must bring its devices along, so a cell with no Activ came from its LEF alone.
activ = layout.find_layer(1, 0)
empty = []
for name in sorted(masters):
    cell = layout.cell(name)
    if cell is None or activ is None or cell.bbox_per_layer(activ).empty():
        empty.append(name)
if empty:
    fail(f"{len(empty)} masters without a layout: {' '.join(empty[:10])}")

layout.write(merged)
print(f"merge_gds: {top.name}, {len(masters)} masters ({len(srams)} SRAM), {layout.cells()} cells, "
      f"written to {merged}")
