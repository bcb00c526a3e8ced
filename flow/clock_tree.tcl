source flow/setup.tcl
source flow/checks.tcl
source flow/timing.tcl

read_db $build/6_detail_place.odb
read_scene_views
read_mode_constraints
set_wire_parasitics
set_routing_estimate

# PORT BUFFERS
# Every data port gets a buffer of its own, which rev B moves along with its pin.
buffer_ports -inputs -outputs
connect_supplies
detailed_placement

# CLOCK TREES
# Liberty's fanout limit of 8 binds the clock nets too, so a leaf drives at most 8 sinks. A
# register clock pin may reach 150 ps of slew at the typical corner, about 230 ps at the slow
# one, so the tree aims at 200 ps. The tree builder of the place-and-route tool takes limits on
# skew and slew in options of its own, which its hook in tools/ supplies.
proc clock_tree_limits {skew slew} {
  return {}
}
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

clock_tree_synthesis \
  -sink_clustering_size 8 \
  -root_buf sg13g2_buf_16 \
  {*}[clock_tree_limits 0.2 0.2]
set ::clock_tree_built 1
estimate_parasitics -placement

# AXI CLOCK DELAY
# axi_aclk drives a small tree in the west zone that ends far earlier than the tree of clk, while
# the handshakes between them are timed as synchronous paths. Buffers go in after the axi_aclk
# pin until both trees end at the same mean latency at the slow corner, and they are kept out of
# later repairs.
set target [network_latency clk func_slow]
set latency [network_latency axi_aclk func_slow]
puts [format "clock tree: clk %.3f ns, axi_aclk %.3f ns at the slow corner" $target $latency]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set pin_box [[lindex [[[ord::get_db_block] findBTerm axi_aclk] getBPins] 0] getBBox]
set location [list [expr {[$pin_box xMax] / double($dbu) + 5.0}] [expr {[$pin_box yMin] / double($dbu)}]]
set delay_cells {}
set step 0.0
while {$target - $latency > $step / 2 && [llength $delay_cells] < 40} {
  set cell [insert_buffer -net axi_aclk -buffer_cell sg13g2_buf_2 -location $location \
    -buffer_name axi_aclk_delay -net_name axi_aclk_delay]
  lappend delay_cells $cell
  estimate_parasitics -placement
  set previous $latency
  set latency [network_latency axi_aclk func_slow]
  set step [expr {$latency - $previous}]
}
foreach cell $delay_cells {
  set_dont_touch $cell
}
puts [format "clock tree: %d buffers after axi_aclk, which now ends at %.3f ns" [llength $delay_cells] $latency]
foreach scene {func_slow func_fast} {
  puts [format "clock tree: %s, clk %.3f ns, axi_aclk %.3f ns" $scene \
    [network_latency clk $scene] [network_latency axi_aclk $scene]]
}

# CONSTRAINTS ON THE TREE
# The port budgets now count from a register at the mean arrival of each clock.
read_mode_constraints
estimate_parasitics -placement
report_clock_latency
report_scene_timing "after the tree"

# REPAIR
# SRAM address and data pins need up to 1 ns of hold, which the fast corner does not ease, and
# 100 ps is kept in hand at both corners.
repair_with_test_nets
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1
remove_dead_buffers
connect_supplies
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scene_timing "after repair"
report_checks -path_delay max -scenes func_slow -group_path_count 5 -fields {slew capacitance fanout}
report_checks -path_delay min -scenes func_fast -group_path_count 5
report_clock_arrivals
report_cts
report_design_area

check_macros
check_supplies
check_constraints
save_stage 7_clock_tree
