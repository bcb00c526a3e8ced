include = ["signoff/splitter_revb.limits.toml", "signoff/power_sources.toml"]
design = "build/eco_src/design.json"
related_clocks = [["clk", "axi_aclk"]]

# The DRC deck alone runs for the better part of an hour on this die.
patience = 2

# Rev B1 is the metal fix of the routed rev B database, and is proved against the synthesis of
# the patched RTL.
[files]
synth = "build/eco_synth/splitter.v"
def = "build/revb1/splitter_final.def"
gds = "build/revb1/splitter.gds"

# The metal-only revision keeps every cell of the routed base in its place, fill included, and
# changes wires on Metal1 to Metal3 and their vias alone.
[frozen]
start = "build/revb/splitter_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "a metal fix after the base masks: no cell is added, removed, moved, resized or swapped, and only Metal1 to Metal3 and Via1 and Via2 may change"

# The extra rules run on one core and take over an hour at this size. A release of over 10,000
# cells leaves them out as well.
[decks]
extra_rules = false

# The kit's own technology LEF, which synthesis and layout read, in place of the flow platform's copy.
[platform]
lef = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["eco/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "asynchronous at the pins; each reaches only its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_aresetn"]
modes = ["shift"]
reason = "test_mode takes the synchronizers out, and the tester holds both resets high while it shifts"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
