include = ["signoff/splitter_12bank.limits.toml", "signoff/splitter_12bank_power_sources.toml"]
design = "build/bank12/src/design.json"
related_clocks = [["clk", "axi_aclk"]]

# The DRC deck alone runs for the better part of an hour on this die.
patience = 3

# The 12-bank derivative is the RTL of the 8-bank levels with NUM_BANKS = 12 at its top, in an
# outline of its own. The routed database is given as DEF, since the router's own database format
# is not one that the sign-off tools read.
[files]
synth = "build/bank12/synth/splitter.v"
def = "build/bank12/flow/splitter_final.def"
gds = "build/bank12/flow/splitter.gds"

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
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
