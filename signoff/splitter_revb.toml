include = ["signoff/splitter_revb.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
related_clocks = [["clk", "axi_aclk"]]

# The DRC deck alone runs for the better part of an hour on this die.
patience = 2

# Rev B is the ECO of the routed rev A database, and is proved against rev A's netlist.
[files]
synth = "build/synth/splitter.v"
def = "build/revb/splitter_final.def"
gds = "build/revb/splitter.gds"

# The tower-sum ports are the only pins that the ECO moves, from the north edge to the east edge.
# Every macro's place is held by scripts/compare_def.py, since no kind covers the macros alone
# while cells may move.
[frozen]
start = "build/flow/splitter_final.def"
keep = ["clock_tree", "logic", "outline", "ports", "pins", "pin_order"]
except = [
  "ts_valid", "ts_first", "ts_last", "ts_error", "ts_tag[0]", "ts_tag[1]", "ts_tag[2]", "ts_tag[3]",
  "ts_tag[4]", "ts_tag[5]", "ts_sum[0]", "ts_sum[1]", "ts_sum[2]", "ts_sum[3]", "ts_sum[4]", "ts_sum[5]",
  "ts_sum[6]", "ts_sum[7]", "ts_sum[8]", "ts_sum[9]", "ts_sum[10]", "ts_sum[11]", "ts_sum[12]", "ts_sum[13]",
  "ts_sum[14]", "ts_sum[15]", "ts_sum[16]", "ts_sum[17]", "ts_sum[18]", "ts_sum[19]", "ts_sum[20]", "ts_sum[21]",
  "ts_sum[22]", "ts_sum[23]", "ts_sum[24]", "ts_sum[25]", "ts_sum[26]", "ts_sum[27]", "ts_sum[28]", "ts_sum[29]",
  "ts_sum[30]", "ts_sum[31]", "ts_sum[32]", "ts_sum[33]", "ts_sum[34]", "ts_sum[35]", "ts_sum[36]", "ts_sum[37]",
  "ts_sum[38]", "ts_sum[39]", "ts_sum[40]", "ts_sum[41]", "ts_sum[42]", "ts_sum[43]", "ts_sum[44]", "ts_sum[45]",
  "ts_sum[46]", "ts_sum[47]", "ts_sum[48]", "ts_sum[49]", "ts_sum[50]", "ts_sum[51]", "ts_sum[52]", "ts_sum[53]",
  "ts_sum[54]", "ts_sum[55]", "ts_sum[56]", "ts_sum[57]", "ts_sum[58]", "ts_sum[59]", "ts_sum[60]", "ts_sum[61]",
  "ts_sum[62]", "ts_sum[63]", "ts_sum[64]", "ts_sum[65]", "ts_sum[66]", "ts_sum[67]", "ts_sum[68]", "ts_sum[69]",
  "ts_sum[70]", "ts_sum[71]", "ts_sum[72]", "ts_sum[73]", "ts_sum[74]", "ts_sum[75]", "ts_sum[76]", "ts_sum[77]",
  "ts_sum[78]", "ts_sum[79]", "ts_sum[80]", "ts_sum[81]", "ts_sum[82]", "ts_sum[83]", "ts_sum[84]", "ts_sum[85]",
  "ts_sum[86]", "ts_sum[87]", "ts_sum[88]", "ts_sum[89]", "ts_sum[90]", "ts_sum[91]", "ts_sum[92]", "ts_sum[93]",
  "ts_sum[94]", "ts_sum[95]", "ts_sum[96]", "ts_sum[97]", "ts_sum[98]", "ts_sum[99]", "ts_sum[100]", "ts_sum[101]",
  "ts_sum[102]", "ts_sum[103]", "ts_sum[104]", "ts_sum[105]", "ts_sum[106]", "ts_sum[107]", "ts_sum[108]", "ts_sum[109]",
  "ts_sum[110]", "ts_sum[111]", "ts_sum[112]", "ts_sum[113]", "ts_sum[114]", "ts_sum[115]", "ts_sum[116]", "ts_sum[117]",
  "ts_sum[118]", "ts_sum[119]", "ts_sum[120]", "ts_sum[121]", "ts_sum[122]", "ts_sum[123]", "ts_sum[124]", "ts_sum[125]",
  "ts_sum[126]", "ts_sum[127]",
]
reason = "rev B moves the tower-sum bus to the east edge in the sorter's pin order"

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

# At most 4% of rev A's standard cells may be added or moved. The release 1.2 base routes 114,117
# standard cells without fill, 2,000 of them spares that rev B leaves unused, so the limit is 4%
# of the other 112,117, which is 4,484.
[[goal]]
figure = "cells_changed"
value = "cells_added + cells_moved"
max = 4484
