set eco $::env(ECO_DIR)
file mkdir $eco

# REPAIR LIMITS
# The router's timing repair may move cells along late paths, rebuild logic or copy registers,
# none of which an ECO on a frozen netlist allows. Options of its own forbid them, and its hook in
# tools/ supplies them.
proc eco_repair_limits {} {
  return {}
}
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# CLOCK TREE
# The tree is frozen, so every cell that drives a clock net and every clock net is kept out of
# the repairs.
proc hold_clock_tree {} {
  set cells {}
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend cells [[$iterm getInst] getName]
      }
    }
  }
  set_dont_touch [get_cells $cells]
  set_dont_touch [get_nets $nets]
  puts "clock tree: [llength $cells] cells and [llength $nets] nets held"
}

# PARASITICS
# Nets that still have their routed wires are timed from extraction, scaled as sign-off scales
# them, and the nets that lost their wires from the global routes. The order matters: the
# estimate covers every net, and the extracted file then replaces it on the nets that it holds.
proc read_eco_parasitics {name} {
  global eco platform
  set routed {}
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      lappend routed [$net getName]
    } else {
      incr unrouted
    }
  }
  # The nets without wires count as opens, and are left out of the file.
  set faults [expr {$unrouted > 0 ? "-allow_connection_faults" : ""}]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$faults
  write_spef -nets [get_nets $routed] $eco/$name.spef
  if {$unrouted > 0} {
    estimate_parasitics -global_routing
  }
  read_extracted_corners $eco/$name.spef
  puts "parasitics: [llength $routed] nets extracted, $unrouted from global routes"
}

# PORT CLASSES
proc endpoint_class {start end} {
  if {[string first / $start] < 0 && [regexp {^tc\d+_(data|valid)} $start]} {
    return lane_input
  }
  if {[string first / $end] < 0} {
    switch -regexp -- $end {
      {^ts_} { return tower_sum_output }
      {^tc\d+_ready} { return lane_ready }
      {^axi_} { return axi_output }
      {^scan_out} { return scan_output }
    }
  }
  if {[string first / $start] < 0} {
    return other_input
  }
  return internal
}

# MISSED ENDPOINTS
# Every endpoint under zero slack is listed with its class, and the log gets a count by class.
proc report_missing {title file} {
  set out [open $file w]
  puts $out "# $title"
  puts "MISSED $title"
  foreach scene [scenes] {
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      set paths [find_timing_paths -path_delay $side -scenes $scene -slack_max 0.0 \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
      set classes {}
      foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set class [endpoint_class $start $end]
        dict incr classes $class
        puts $out [format "%s %s %-16s %8.3f %s -> %s" $scene $check $class \
          [get_property $path slack] $start $end]
      }
      set worst [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
      set line [format "  %s %s: %d endpoints missed, worst %s" $scene $check [llength $paths] $worst]
      dict for {class count} $classes {
        append line ", $class $count"
      }
      puts $line
      puts $out "#$line"
    }
  }
  close $out
}

# PORT SLACKS
proc report_port_slacks {title} {
  set groups [list \
    lane_input [list -from [get_ports {tc*_data* tc*_valid}]] \
    lane_ready [list -to [get_ports tc*_ready]] \
    tower_sum_output [list -to [get_ports ts_*]] \
    axi_input [list -from [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]] \
    axi_output [list -to [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]]]
  puts "PORTS $title"
  foreach scene [scenes] {
    set line "  $scene"
    foreach {name selection} $groups {
      foreach side {max min} {
        set paths [find_timing_paths {*}$selection -path_delay $side -scenes $scene -sort_by_slack -group_path_count 1]
        set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
        append line " $name [expr {$side eq "max" ? "setup" : "hold"}] $slack"
      }
    }
    puts $line
  }
}

# CHANGES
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

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Unchanged cells are locked while the new and resized ones are legalized, and set free again.
proc legalize_changed {states} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $states $name] &&
        [dict get $states $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "legalize: [llength $locked] cells held in place"
}

# Every net whose pins changed, or that meets a cell that was added, resized or moved, loses its
# wire, so that the router lays it anew rather than keep a wire to a pin that moved or went.
proc clear_changed_wires {pins states} {
  set block [ord::get_db_block]
  set changed {}
  dict for {name list} [net_pins] {
    if {![dict exists $pins $name] || [dict get $pins $name] ne $list} {
      lappend changed $name
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $states $name] ||
        [dict get $states $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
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
  puts "wires: [llength $changed] nets routed again"
}
