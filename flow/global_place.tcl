source flow/setup.tcl
source flow/checks.tcl

open_stage 3_pdn

set_routing_estimate
set block [ord::get_db_block]

# HELD NETS
# Flops with no reset in the RTL hold RESET_B high from the one tie of synthesis, and scan_en
# reaches every scan flop and clock gate. Both are constant, yet the placer's own repair grew
# buffer trees on them, of 1,730 and 1,745 cells in release 1.1. Their pins leave both nets until
# the flops are placed: the reset pins then get local ties, and scan_en gets a tree by place
# after scan stitching.
set reset_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_tiehi"} {
    continue
  }
  foreach iterm [[[$inst findITerm L_HI] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      lappend reset_pins $iterm
    }
  }
}
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_enable_pins [$scan_enable getITerms]
foreach iterm [concat $reset_pins $scan_enable_pins] {
  $iterm disconnect
}

# PLACEMENT
# A target density under the 60% band limit keeps the cells from piling into the bands while
# the end zones stay empty. The placer swells cells where its global routes are crowded until
# demand falls to the target ratio, and at 1.0 it left the lane band's crossings over the bank 1
# and bank 2 queues full, before the repairs and hold cells that follow fill them further.
global_placement -timing_driven -routability_driven -density 0.55 -routability_target_rc_metric 0.9

# RESET TIES
# The reset pins are cut by place into clusters of at most 8, the Liberty fanout limit, each tied
# high by its own tie at the cluster's center. Those nets are kept from the repairs.
set reset_ties 0
foreach cluster [place_clusters [pin_items $reset_pins] 8] {
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] reset_tie_$reset_ties]
  set net [odb::dbNet_create $block reset_high_$reset_ties]
  [$tie findITerm L_HI] connect $net
  foreach item $cluster {
    [lindex $item 0] connect $net
  }
  $tie setLocation {*}[cluster_center $cluster]
  $tie setPlacementStatus PLACED
  $net setDoNotTouch 1
  incr reset_ties
}
puts "reset ties: [llength $reset_pins] RESET_B pins held high by $reset_ties ties"

# scan_en takes its pins back, untouched by repair until its tree is built.
foreach iterm $scan_enable_pins {
  $iterm connect $scan_enable
}
$scan_enable setDoNotTouch 1

# The placer's own repairs date from before its last moves, so slew, load and fanout are
# repaired once more on the final places.
estimate_parasitics -placement
repair_design

# TIES
# Placement repair gives every constant SRAM pin a tie cell of its own. Neighbouring pins of one
# SRAM share a tie, up to the fanout that Liberty allows, and the shared nets are kept from the
# repairs that would split them again.
set tie_fanout 8
array unset tie_groups
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master]} {
    continue
  }
  set net {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq {} || $net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load_inst [[lindex $loads 0] getInst]
  if {![[$load_inst getMaster] isBlock]} {
    continue
  }
  lappend tie_groups([$load_inst getName],$master) [list [lindex [$inst getLocation] 0] $inst $net [lindex $loads 0]]
}

set ties_before 0
set ties_after 0
foreach key [lsort [array names tie_groups]] {
  set members [lsort -integer -index 0 $tie_groups($key)]
  incr ties_before [llength $members]
  for {set first 0} {$first < [llength $members]} {incr first $tie_fanout} {
    set chunk [lrange $members $first [expr {$first + $tie_fanout - 1}]]
    lassign [lindex $chunk 0] keep_x keep_inst keep_net
    set sum_x 0
    foreach member $chunk {
      incr sum_x [lindex $member 0]
    }
    foreach member [lrange $chunk 1 end] {
      lassign $member x inst net load
      $load disconnect
      $load connect $keep_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    set keep_y [lindex [$keep_inst getLocation] 1]
    $keep_inst setLocation [expr {$sum_x / [llength $chunk]}] $keep_y
    $keep_net setDoNotTouch 1
    incr ties_after
  }
}
puts "ties: $ties_before SRAM ties shared as $ties_after, at most $tie_fanout pins each"

report_stage_timing "after global placement"
report_design_area

$scan_enable setDoNotTouch 0

connect_supplies
check_macros
check_supplies -floorplanning
check_constraints
save_stage 4_global_place
