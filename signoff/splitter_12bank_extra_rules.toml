# The kit's extra DRC rules on the 12-bank level's layout. Run with --only drc, outside the
# release run, since these rules run on one core and the release leaves them out at this size.
include = ["signoff/splitter_12bank.limits.toml", "signoff/splitter_12bank_power_sources.toml"]
design = "build/bank12/src/design.json"
related_clocks = [["clk", "axi_aclk"]]
patience = 6

[files]
synth = "build/bank12/synth/splitter.v"
def = "build/bank12/flow/splitter_final.def"
gds = "build/bank12/flow/splitter.gds"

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
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
