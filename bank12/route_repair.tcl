source flow/setup.tcl
source flow/checks.tcl
source flow/timing.tcl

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

# SCAN ENABLE LEAVES
# The tree by place cuts its sinks into clusters by count, and at 12 banks one leaf took the
# sequencer's drain gate 2 mm away from the other seven of its pins, which sign-off reads at
# 3.7 ns of slew against 2.5. scan_en is held constant in both modes, so the timer shows its
# slews only with the case analysis lifted. A leaf whose loads see more than slew_most is driven
# by the largest buffer of the tree.
set slew_most 1.5
set_mode func
unset_case_analysis [get_ports {scan_en test_mode}]
set resized 0
foreach net [$block getNets] {
  if {![string match scan_enable_* [$net getName]]} {
    continue
  }
  set driver {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$worst <= $slew_most || $driver eq {} || [[$driver getMaster] getName] eq "sg13g2_buf_8"} {
    continue
  }
  puts [format "repair: %s drives %s at %.3f ns of slew, now as sg13g2_buf_8" [$driver getName] [$net getName] $worst]
  $driver setDoNotTouch 0
  $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
  $driver setDoNotTouch 1
  lappend changed [$net getName] [[[$driver findITerm A] getNet] getName]
  incr resized
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "repair: $resized scan enable leaves resized"

# LONG NETS ON NARROW PATHS
# Sign-off's extraction reads a long net up to 0.12 ns slower than the flow's, so the flow's
# repair leaves paths that it sees met by less than that. A path within slack_least at the slow
# corner gets a buffer at the driver of its slowest net, if that net's slew exceeds slew_least,
# and the buffer then drives the long wire in place of a small gate. At 12 banks the drain gate's
# enable ran 2 mm from its OR gate and reached it at 1.2 ns of slew.
set slack_least 0.15
set slew_least 1.0
set paths [find_timing_paths -path_delay max -scenes func_slow -sort_by_slack -group_path_count 500 \
  -endpoint_path_count 1 -slack_max $slack_least]
set nets {}
foreach path $paths {
  set slowest {}
  set slowest_slew 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $slowest_slew} {
      set slowest_slew $slew
      set slowest [get_full_name [get_property $pin net]]
    }
  }
  if {$slowest ne {} && $slowest_slew > $slew_least && $slowest ni $nets} {
    lappend nets $slowest
  }
}

# Each net is buffered once, on the extracted timing, and the run that follows judges the result.
set inserted 0
foreach name $nets {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set location [lmap value [$driver getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}]
  set cell [insert_buffer -net $name -buffer_cell sg13g2_buf_8 -location $location]
  puts "repair: $name from [$driver getName] buffered"
  lappend changed $name
  incr inserted
}
puts "repair: $inserted buffers on long nets"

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

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_repair.spef
read_extracted_corners $build/8_repair.spef
report_scene_timing "after repair of the routed layout"
report_checks -path_delay max -scenes func_slow -group_path_count 5 -fields {slew capacitance fanout}
