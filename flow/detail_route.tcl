source flow/setup.tcl
source flow/checks.tcl
source flow/timing.tcl

use_routed_views

open_clocked_stage 8_global_route

proc route_in_detail {} {
  global build
  file delete -force $build/8_route_drc.rpt
  set start [clock seconds]
  detailed_route -output_drc $build/8_route_drc.rpt -droute_end_iter 64 -verbose 1
  puts [format "detailed route: %.1f minutes" [expr {([clock seconds] - $start) / 60.0}]]
}

proc read_extracted_parasitics {} {
  global build platform
  extract_wires $build/8_detail_route.spef
}

# DETAILED ROUTE
route_in_detail
read_extracted_parasitics
report_scene_timing "after detailed route"

# REPAIR ON EXTRACTED WIRES
# Long nets that the estimates took too lightly break load and slew limits once extracted, and
# a few hold checks fall short by some picoseconds. The repairs leave 15% of each limit to
# spare for the sign-off extraction. Every net whose pins change, or sit on a cell that was
# resized or moved, loses its wire, so that the router lays it anew rather than keep a wire to a
# pin that has moved or gone.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set block [ord::get_db_block]
set before [net_pins]
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach inst [$block getInsts] {
  set state([$inst getName]) [cell_state $inst]
}
global_route -start_incremental

# AXI CLOCK DELAY ON EXTRACTED WIRES
# The extracted clk tree ends earlier than the placement estimate on which the tree stage sized
# the delay buffers after the axi_aclk pin. Buffers are taken out of that chain while doing so
# brings the mean latencies of both trees at the handshake registers closer, at the slow corner.
# The means over all registers are not used, since the clk tree's far branches differ from its
# branches in the west zone by more than the handshakes allow.
set handshake {clk {} axi_aclk {}}
foreach {from to} {clk axi_aclk axi_aclk clk} {
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -scenes func_slow \
      -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set start [get_full_name [get_property [get_property $path startpoint] instance]]
    set end [get_full_name [get_property [get_property $path endpoint] instance]]
    if {$start ne "" && $end ne ""} {
      dict lappend handshake $from $start
      dict lappend handshake $to $end
    }
  }
}

proc handshake_apart {handshake} {
  foreach clock {clk axi_aclk} {
    set names [lsort -unique [dict get $handshake $clock]]
    set source [get_property [get_ports $clock] arrival_max_rise]
    set total 0.0
    foreach name $names {
      set pin [get_pins -of_objects [get_cells $name] -filter is_clock]
      set total [expr {$total + [get_property $pin arrival_max_rise] - $source}]
    }
    set mean($clock) [expr {$total / [llength $names]}]
  }
  return [expr {$mean(axi_aclk) - $mean(clk)}]
}

set chain [get_cells -quiet axi_aclk_delay*]
set apart [handshake_apart $handshake]
set step 0.0
foreach cell $chain {
  set input [get_pins -of_objects $cell -filter "direction==input"]
  set output [get_pins -of_objects $cell -filter "direction==output"]
  set step [expr {$step + [get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
}
set removed 0
if {[llength $chain] > 0} {
  set step [expr {$step / [llength $chain]}]
  set removed [expr {min([llength $chain] - 1, max(0, int(round($apart / $step))))}]
}
puts [format "clock tree: axi_aclk %+.3f ns from clk at the handshakes, %d delay buffers of %.3f ns, %d taken out" \
  $apart [llength $chain] $step $removed]
if {$removed > 0} {
  set names [lrange [lsort [lmap cell $chain {get_full_name $cell}]] 0 [expr {$removed - 1}]]
  foreach name $names {
    unset_dont_touch [get_cells $name]
  }
  remove_buffers {*}$names
  puts [format "clock tree: axi_aclk now %+.3f ns from clk" [handshake_apart $handshake]]
}

repair_with_test_nets -cap_margin 15 -slew_margin 15
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1
remove_dead_buffers
connect_supplies
detailed_placement

# SCAN ENABLE TREE AGAIN
# Timing repair moves cells along late paths, up to 380 um at global route at 12 banks, so a
# level that bounds a leaf's span builds the tree once more on this last placement.
# The port's own net loses its repair buffers with the old tree and is repaired again.
if {$scan_leaf_span ne ""} {
  build_scan_enable_tree $scan_leaf_span
  repair_with_test_nets -cap_margin 15 -slew_margin 15
  connect_supplies
  detailed_placement
}

set changed {}
dict for {name pins} [net_pins] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed $name
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists state($name)] && $state($name) ne [cell_state $inst]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend changed [$net getName]
      }
    }
  }
}
set changed [lsort -unique $changed]
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "repair: [llength $changed] nets routed again"
global_route -end_incremental
route_in_detail

# Extraction drops the router's patches from the database, so it is saved first.
check_placement -verbose
check_supplies
save_stage 8_detail_route

# CHECKS
set markers 0
if {[file exists $build/8_route_drc.rpt]} {
  set file [open $build/8_route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "detailed route: $markers markers"
puts "detailed route: [check_antennas -report_file $build/8_antenna.rpt] antenna violations"

read_extracted_parasitics
report_scene_timing "after repair on extracted wires"
report_checks -path_delay max -scenes func_slow -group_path_count 5 -fields {slew capacitance fanout}
report_checks -path_delay min -scenes func_fast -group_path_count 5
report_clock_arrivals
report_design_area
