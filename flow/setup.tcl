# KIT
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner slow_1p08V_125C
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set build $::env(FLOW_DIR)

# LEVEL
# The 8-bank levels' outline and counts. A derivative level sets its own in the file that
# FLOW_SETTINGS names.
set outline_cell_area 1248396.0     ;# synthesized cell area at RTL freeze
set outline_core_width {}           ;# core width in um, or empty for the 4.5:1 outline
set trunk_pin_y {}                  ;# y of the clock and reset pins, or empty for the lane band's middle
set facing_rows 0                   ;# 1 turns the second bank row's pins north, toward the third
set spare_group_target 100          ;# spare groups in the whole strip
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}

set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
proc read_physical_views {} {
  global kit sram_masters
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
}

proc read_timing_views {} {
  global kit sram_masters corner
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
  foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$corner.lib
  }
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
}

# CONSTRAINTS
# An SDC line whose object query comes back empty only warns in the timer, so every query made
# while the file is read is counted here and an empty one stops the stage.
proc read_constraints {file} {
  set ::empty_queries {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::sdc_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::sdc_QUERY {*}$args]
      if {$found eq {} && [lsearch -exact $args -quiet] < 0} {
        lappend ::empty_queries "QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::sdc_$query ::$query
  }
  if {$failed} {
    error $message
  }
  if {[llength $::empty_queries] > 0} {
    puts "FAIL: [llength $::empty_queries] constraint queries match nothing in $file"
    foreach query $::empty_queries {
      puts "  $query"
    }
    exit 1
  }
}

# PARASITICS
proc set_wire_parasitics {} {
  global platform
  source $platform/setRC.tcl
}

# ROUTING ESTIMATE
# Metal2 is crowded by the cell pins and the SRAM pin columns, so it is derated most.
proc set_routing_estimate {} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
}

# SUPPLIES
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

# CLUSTERS BY PLACE
# Items are {object x y}. The set is halved across its longer side until no part holds more than
# size items, and each cut falls on a multiple of size, so every cluster but one is full.
proc place_clusters {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set cut [expr {$size * ((([llength $items] + $size - 1) / $size + 1) / 2)}]
  return [concat [place_clusters [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [place_clusters [lrange $sorted $cut end] $size]]
}

proc cluster_center {cluster} {
  set sum_x 0
  set sum_y 0
  foreach item $cluster {
    incr sum_x [lindex $item 1]
    incr sum_y [lindex $item 2]
  }
  return [list [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]]
}

# Pins as clustering items, at their cell's place.
proc pin_items {iterms} {
  return [lmap iterm $iterms {concat [list $iterm] [[$iterm getInst] getLocation]}]
}

# BUFFER TREES BY PLACE
# The input pins that a net reaches through buffers, with those buffers and their nets. Inverters
# count as sinks.
proc buffered_sinks {net} {
  set sinks {}
  set buffers {}
  set nets {}
  set open [list $net]
  while {[llength $open] > 0} {
    set net [lindex $open 0]
    set open [lrange $open 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        lappend buffers $inst
        lappend nets $output
        lappend open $output
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $buffers $nets]
}

# Sinks are cut into clusters of at most 8 (the Liberty fanout limit), each driven by a buffer at
# its center, and those buffers are clustered in turn until at most top_size are left. Level N
# takes the Nth master, or the last. Returns the top items, the new buffers and the level count.
proc place_tree {sinks masters top_size prefix} {
  set block [ord::get_db_block]
  set level 0
  set items [pin_items $sinks]
  set buffers {}
  while {[llength $items] > $top_size} {
    set master [[ord::get_db] findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
    set drivers {}
    foreach cluster [place_clusters $items 8] {
      set name ${level}_[llength $drivers]
      set buffer [odb::dbInst_create $block $master ${prefix}_buffer_$name]
      set net [odb::dbNet_create $block ${prefix}_$name]
      [$buffer findITerm X] connect $net
      foreach item $cluster {
        [lindex $item 0] connect $net
      }
      lassign [cluster_center $cluster] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend buffers $buffer
      lappend drivers [list [$buffer findITerm A] $x $y]
    }
    set items $drivers
    incr level
  }
  return [list $items $buffers $level]
}

# DEAD BUFFERS
# Timing repair can leave a buffer or inverter whose output drives nothing, and a chain of them
# dies one cell at a time, so the query runs until it finds none.
proc remove_dead_buffers {} {
  set removed 0
  while {1} {
    set dead {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
          lappend dead $inst $net
        }
      }
    }
    if {[llength $dead] == 0} {
      break
    }
    foreach {inst net} $dead {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  puts "dead buffers: $removed buffers and inverters without a load removed"
}

# STAGES
# A stage inserted after another stage's output is read in its place (FLOW_INPUT_STAGE).
proc open_stage {name} {
  global build
  if {[info exists ::env(FLOW_INPUT_STAGE)] && $::env(FLOW_INPUT_STAGE) ne ""} {
    set name $::env(FLOW_INPUT_STAGE)
  }
  read_db $build/$name.odb
  read_timing_views
  read_constraints $::env(FLOW_SDC)
  set_wire_parasitics
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

proc report_stage_timing {title} {
  estimate_parasitics -placement
  puts "TIMING $title"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout}
}

