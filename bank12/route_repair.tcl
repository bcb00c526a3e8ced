source flow/setup.tcl
source flow/checks.tcl
source flow/timing.tcl

use_routed_views

open_clocked_stage 8_detail_route
read_extracted_corners $build/8_detail_route.spef
set block [ord::get_db_block]

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach inst [$block getInsts] {
  set state([$inst getName]) [cell_state $inst]
}
set changed {}

# LAST SETUP MISSES
# The routed stages time the cells with sign-off's Liberty and its extraction, so a path that
# misses here misses at sign-off. The repair on extracted wires can leave a few, such as the
# pending OR from a far queue into the sequencer, which are repaired once more and routed anew.
repair_timing -setup -setup_margin 0.05

# RESET CHAINS
# Design repair strung small buffers in a row on the long nets of the core reset tree, up to nine
# between two of its levels at 12 banks, some of them driving under 5 fF, and each adds 0.1 to
# 0.2 ns to the recovery paths and to the clock gate enables that the reset opens. A repair
# buffer on the tree that drives nothing but one other buffer within chain_reach of it is taken
# out, and its driver takes the next buffer on.
set chain_reach 30.0
set dbu [$block getDbUnitsPerMicron]
set sync [$block findInst {u_core_reset.second_stage$_DFF_P_}]
set roots {}
foreach iterm [[[$sync findITerm Q] getNet] getITerms] {
  if {[string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
    lappend roots [[[$iterm getInst] findITerm X] getNet]
  }
}
if {[llength $roots] != 1} {
  stop_stage "the core reset mux was not found" $roots
}
lassign [buffered_sinks [lindex $roots 0]] sinks buffers nets
set chained {}
foreach buffer $buffers {
  if {[string match core_reset_buffer_* [$buffer getName]] || [$buffer isDoNotTouch]} {
    continue
  }
  set loads {}
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
    continue
  }
  lassign [$buffer getLocation] x1 y1
  lassign [[lindex $loads 0] getLocation] x2 y2
  if {abs($x1 - $x2) + abs($y1 - $y2) < $chain_reach * $dbu} {
    lappend chained [$buffer getName]
    lappend changed [[[$buffer findITerm A] getNet] getName] [[[$buffer findITerm X] getNet] getName]
  }
}
# remove_buffers with no name strips every buffer, the clock trees' too.
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
}
puts "repair: [llength $chained] chained buffers taken off the core reset tree of [llength $buffers]"

# CLOCK LEAVES
# Timing repair moves registers along late paths, and at 12 banks it took one of bank 6's queue
# entries 370 um from the other five registers of its clock leaf, whose sg13g2_buf_2 then reached
# 0.31 ns of slew at the slow corner and 187 ps at the typical one, where sign-off allows 150. The
# slow corner reads these slews about 1.66 times the typical, so a clock buffer whose registers see
# more than clock_slew_most there takes the next larger size until they see less.
set clock_slew_most 0.22
set clock_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set slow_leaves {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $clock_slew_most} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  set name [get_full_name [get_property [lindex $driver 0] instance]]
  if {$name ni $slow_leaves} {
    lappend slow_leaves $name
  }
}
foreach name $slow_leaves {
  set inst [$block findInst $name]
  set net [[$inst findITerm X] getNet]
  set pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"]
  while {1} {
    set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
    set size [lsearch $clock_sizes [[$inst getMaster] getName]]
    if {$worst <= $clock_slew_most || $size < 0 || $size == [llength $clock_sizes] - 1} {
      break
    }
    set master [lindex $clock_sizes [expr {$size + 1}]]
    puts [format "repair: clock leaf %s at %.3f ns of slew, now as %s" $name $worst $master]
    $inst setDoNotTouch 0
    replace_cell $name $master
  }
  lappend changed [$net getName] [[[$inst findITerm A] getNet] getName]
}
puts "repair: [llength $slow_leaves] clock leaves resized"

# ROUTING
# Cells are placed legally again, and every net whose pins changed or sit on a moved or resized
# cell is routed anew.
connect_supplies
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists state($name)] || $state($name) ne [cell_state $inst]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend changed [$net getName]
      }
    }
  }
}
set changed [lsort -unique $changed]
global_route -start_incremental
foreach name $changed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "repair: [llength $changed] nets routed again"
global_route -end_incremental
file delete -force $build/8_route_drc.rpt
detailed_route -output_drc $build/8_route_drc.rpt -droute_end_iter 64 -verbose 1

check_placement -verbose
check_supplies
save_stage 8_repair

set markers 0
if {[file exists $build/8_route_drc.rpt]} {
  set file [open $build/8_route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "repair: $markers router markers"

extract_wires $build/8_repair.spef
report_scene_timing "after repair of the routed layout"
report_checks -path_delay max -scenes func_slow -group_path_count 5 -fields {slew capacitance fanout}
