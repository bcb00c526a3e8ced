source flow/setup.tcl
source flow/checks.tcl

open_stage 5_scan_stitch

set_routing_estimate
set block [ord::get_db_block]

# SCAN ENABLE TREE
# Left to the repairs, scan_en grew 1,745 buffers up to 27 deep in release 1.1. It gets a tree by
# place instead. Its sinks, any buffers put on it since removed, are cut into clusters of at most 8
# (the Liberty fanout limit), each driven by a buffer at its center, and those buffers are
# clustered in turn until the port drives at most 8.
set scan_enable [[$block findBTerm scan_en] getNet]
set sinks {}
set old_buffers {}
set old_nets {}
set nets [list $scan_enable]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      stop_stage "an inverter on scan_en" [list [$inst getName]]
    } elseif {[string match sg13g2_buf_* $master]} {
      lappend old_buffers $inst
      lappend old_nets [[$inst findITerm X] getNet]
      lappend nets [[$inst findITerm X] getNet]
    } else {
      lappend sinks $iterm
    }
  }
}
foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $old_buffers {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}
set pin_count [llength $sinks]

# Leaves drive 8 pins within a few tens of microns and upper levels ever longer wires, so the
# buffer grows with the level. The tree meets the limits of slew, load and fanout as built, and
# is kept from the repairs: timing repair took out a sixth of its buffers as needless, and the
# repair on the global routes, which lifts the case analysis, buffered 1,100 of its nets against
# switching neighbours that a constant net does not have. Only the port's own net stays open to
# repair.
set level 0
set items [pin_items $sinks]
set tree_buffers {}
while {[llength $items] > 8} {
  set master [[ord::get_db] findMaster [lindex {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} [expr {min($level, 3)}]]]
  set drivers {}
  foreach cluster [place_clusters $items 8] {
    set name ${level}_[llength $drivers]
    set buffer [odb::dbInst_create $block $master scan_enable_buffer_$name]
    set net [odb::dbNet_create $block scan_enable_$name]
    [$buffer findITerm X] connect $net
    foreach item $cluster {
      [lindex $item 0] connect $net
    }
    lassign [cluster_center $cluster] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tree_buffers $buffer
    lappend drivers [list [$buffer findITerm A] $x $y]
  }
  set items $drivers
  incr level
}
foreach item $items {
  [lindex $item 0] connect $scan_enable
}
foreach buffer $tree_buffers {
  $buffer setDoNotTouch 1
  [[$buffer findITerm X] getNet] setDoNotTouch 1
}
puts "scan enable: $pin_count pins under [llength $tree_buffers] buffers in $level levels"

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
