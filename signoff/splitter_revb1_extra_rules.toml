# The kit's extra DRC rules on rev B1's layout. Run with --only drc, outside the release run, since
# these rules run on one core and the release leaves them out at this size.
include = ["signoff/splitter_revb.limits.toml", "signoff/power_sources.toml"]
design = "build/eco_src/design.json"
related_clocks = [["clk", "axi_aclk"]]
patience = 4

[files]
synth = "build/eco_synth/splitter.v"
def = "build/revb1/splitter_final.def"
gds = "build/revb1/splitter.gds"

[decks]
extra_rules = true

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
