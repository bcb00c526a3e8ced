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
set signoff_extraction 0            ;# 1 extracts the routed wires from a DEF, as sign-off does
set cell_liberty_dir {}             ;# folder of the cells' Liberty, or empty for the kit's
set routed_liberty_dir {}           ;# the same for the routed stages, or empty
set scan_leaf_span {}               ;# half-perimeter bound in um of a scan enable leaf, or empty
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}

if {$cell_liberty_dir eq ""} {
  set cell_liberty_dir $kit/sg13g2_stdcell/lib
}

set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
# A level can time its routed stages with other cell views than the rest of its flow.
proc use_routed_views {} {
  if {$::routed_liberty_dir ne ""} {
    set ::cell_liberty_dir $::routed_liberty_dir
  }
}

proc read_physical_views {} {
  global kit sram_masters
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
}

proc read_timing_views {} {
  global kit sram_masters corner cell_liberty_dir
  read_liberty $cell_liberty_dir/sg13g2_stdcell_$corner.lib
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
# size items, and each cut falls on a multiple of size, so every cluster but one is full. Given a
# span in um, a part whose bounding box has a larger half-perimeter is cut again at the widest gap
# along its longer side, so that a far pin gets a cluster of its own instead of a long wire.
proc place_clusters {items size {span {}}} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set too_wide [expr {$span ne "" && $width + $height > $span * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {[llength $items] <= $size && !$too_wide} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  if {[llength $items] > $size} {
    set cut [expr {$size * ((([llength $items] + $size - 1) / $size + 1) / 2)}]
  } else {
    set cut 1
    set widest -1
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
      }
    }
  }
  return [concat [place_clusters [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
    [place_clusters [lrange $sorted $cut end] $size $span]]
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
# takes the Nth master, or the last. A leaf_span in um bounds the leaves' clusters as well.
# Returns the top items, the new buffers and the level count.
proc place_tree {sinks masters top_size prefix {leaf_span {}}} {
  set block [ord::get_db_block]
  set level 0
  set items [pin_items $sinks]
  set buffers {}
  while {[llength $items] > $top_size} {
    set master [[ord::get_db] findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
    set drivers {}
    foreach cluster [place_clusters $items 8 [expr {$level == 0 ? $leaf_span : {}}]] {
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

# SCAN ENABLE TREE
# Left to the repairs, scan_en grew 1,745 buffers up to 27 deep in release 1.1. It gets a tree by
# place instead. Its sinks, any buffers put on it since removed, are cut into clusters of at most 8
# (the Liberty fanout limit), each driven by a buffer at its center, and those buffers are
# clustered in turn until the port drives at most 8. A leaf_span bounds the leaves' extent.
proc build_scan_enable_tree {leaf_span} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  lassign [buffered_sinks $scan_enable] sinks old_buffers old_nets
  foreach object [concat $old_buffers $old_nets] {
    $object setDoNotTouch 0
  }
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      stop_stage "an inverter on scan_en" [list [$inst getName]]
    }
    $iterm disconnect
  }
  foreach inst $old_buffers {
    odb::dbInst_destroy $inst
  }
  foreach net $old_nets {
    odb::dbNet_destroy $net
  }

  # Leaves drive 8 pins within a few tens of microns and upper levels ever longer wires, so the
  # buffer grows with the level. The tree meets the limits of slew, load and fanout as built, and
  # is kept from the repairs: timing repair took out a sixth of its buffers as needless, and the
  # repair on the global routes, which lifts the case analysis, buffered 1,100 of its nets against
  # switching neighbours that a constant net does not have. Only the port's own net stays open to
  # repair.
  lassign [place_tree $sinks {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} 8 scan_enable $leaf_span] \
    items tree_buffers level
  foreach item $items {
    [lindex $item 0] connect $scan_enable
  }
  foreach buffer $tree_buffers {
    $buffer setDoNotTouch 1
    [[$buffer findITerm X] getNet] setDoNotTouch 1
  }
  puts "scan enable: [llength $sinks] pins under [llength $tree_buffers] buffers in $level levels"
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

