source flow/setup.tcl
source flow/checks.tcl

open_stage 5_scan_stitch

set_routing_estimate
set block [ord::get_db_block]

# SCAN ENABLE TREE
build_scan_enable_tree $scan_leaf_span

# CORE RESET TREE
# Left to the repairs, the core reset grew into a chain of up to 47 buffers along its Steiner tree
# across the strip. Every pin that the test mode mux reaches through buffers, the RESET_B pins and
# a dozen gates, gets a tree by place under one root instead. Its buffers are kept from timing
# repair, which sized them down and cost 0.36 ns of recovery slack at sign-off, while its nets stay
# open to the design repair, which puts repeaters on the long upper-level wires.
set sync [$block findInst {u_core_reset.second_stage$_DFF_P_}]
set reset_mux {}
foreach iterm [[[$sync findITerm Q] getNet] getITerms] {
  if {[string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
    lappend reset_mux [$iterm getInst]
  }
}
if {[llength $reset_mux] != 1} {
  stop_stage "not one test mode mux after the core reset synchronizer" [lmap inst $reset_mux {$inst getName}]
}
set reset_mux [lindex $reset_mux 0]
set core_reset [[$reset_mux findITerm X] getNet]
lassign [buffered_sinks $core_reset] sinks old_buffers old_nets
foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $old_buffers {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}
set reset_pins [llength [lsearch -all [lmap iterm $sinks {[$iterm getMTerm] getName}] RESET_B]]
lassign [place_tree $sinks {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} 1 core_reset] items tree_buffers level
[lindex $items 0 0] connect $core_reset
foreach buffer $tree_buffers {
  $buffer setDoNotTouch 1
}
puts "core reset: $reset_pins RESET_B and [expr {[llength $sinks] - $reset_pins}] other pins under\
  [llength $tree_buffers] buffers in $level levels, [llength $old_buffers] repair buffers removed"

# REPAIR
# The stitch moved every SCD pin and added a load to every flop output, so slew, load and fanout
# are repaired again before the cells are made legal.
estimate_parasitics -placement
repair_design
connect_supplies

# TEST NETS
# scan_en and test_mode are constant in both modes, so the repair leaves their nets unbuffered,
# while sign-off still holds them to Liberty's slew limit. They are repaired with the case
# analysis lifted, and with a margin for the routed wires.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
connect_supplies

# LEGALIZE
detailed_placement
improve_placement

# Gates come from synthesis at their smallest sizes. The paths that placement leaves late are
# sized and buffered on the legal places against the ideal clock, and made legal once more.
estimate_parasitics -placement
repair_timing -setup
remove_dead_buffers
connect_supplies
detailed_placement
check_placement -verbose

report_stage_timing "after detailed placement"
report_design_area

# CONGESTION
global_route -allow_congestion -verbose -congestion_report_file $build/6_congestion.rpt

connect_supplies
check_macros
check_supplies
save_stage 6_detail_place
write_def $build/splitter_placed.def
write_verilog $build/splitter_placed.v
