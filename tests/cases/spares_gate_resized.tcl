# One spare NAND2 swapped to the next drive and one tie given a ninth pin, as a repair could do
# once dont_touch is lifted. Written as a copy of FLOW_ODB at CASE_ODB, on which
# scripts/check_spares.tcl must fail.
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set gate [$block findInst spare_g001_nand2_1]
$gate setDoNotTouch 0
$gate swapMaster [[ord::get_db] findMaster sg13g2_nand2_2]

set gate [$block findInst spare_g001_nand4_0]
set net [[[$block findInst spare_g001_tiehi_0] findITerm L_HI] getNet]
$gate setDoNotTouch 0
[[$gate findITerm A] getNet] setDoNotTouch 0
$net setDoNotTouch 0
[$gate findITerm A] disconnect
[$gate findITerm A] connect $net
write_db $::env(CASE_ODB)
