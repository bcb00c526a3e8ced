source flow/setup.tcl
source flow/checks.tcl

use_routed_views

set view $::env(VIEW)
set views $build/views
file mkdir $views

# A derivative level gives its views a cell name of its own, so that one library can hold it
# beside the 8-bank block. Its database keeps the top module splitter.
set cell splitter
if {[info exists ::env(VIEW_CELL)] && $::env(VIEW_CELL) ne ""} {
  set cell $::env(VIEW_CELL)
}

read_db $build/9_final.odb

# ABSTRACT
# Every layer that the block uses is blocked over its whole area, so the top level routes across it
# on TopMetal2 alone and reaches the pins at the edges and the supply straps from above.
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/$cell.lef

  set file [open $views/$cell.lef]
  set text [read $file]
  close $file

  # RENAME
  # The macro, its GDS structure and its closing line are the only lines that name the top.
  set top [[ord::get_db_block] getName]
  if {$cell ne $top} {
    set renamed [regsub -all -line "^( *)(MACRO|FOREIGN|END) $top\\M" $text "\\1\\2 $cell" text]
    if {$renamed != 3} {
      stop_stage "the abstract's macro was not renamed $cell" [list "$renamed of 3 lines renamed"]
    }
    set file [open $views/$cell.lef w]
    puts -nonewline $file $text
    close $file
  }

  set pins {}
  set uses {}
  foreach line [split $text \n] {
    lassign [regexp -all -inline {\S+} $line] word value
    switch -- $word {
      PIN {
        set pin $value
        dict set pins $pin {}
      }
      USE {
        if {[info exists pin]} {
          dict set uses $pin $value
        }
      }
      LAYER {
        if {[info exists pin]} {
          dict lappend pins $pin $value
        }
      }
      END {
        if {[info exists pin] && $value eq $pin} {
          unset pin
        }
      }
    }
  }

  set faults {}
  set signal_layers {Metal2 Metal3 Metal4 Metal5}
  dict for {pin layers} $pins {
    set supply [expr {[dict exists $uses $pin] && [dict get $uses $pin] in {POWER GROUND}}]
    if {[llength $layers] == 0} {
      lappend faults "pin $pin has no shape"
    }
    foreach layer [lsort -unique $layers] {
      if {$supply && $layer ne "TopMetal1"} {
        lappend faults "supply pin $pin on $layer"
      }
      if {!$supply && $layer ni $signal_layers} {
        lappend faults "signal pin $pin on $layer"
      }
    }
  }
  foreach supply {VDD VSS} {
    if {![dict exists $uses $supply] || [dict get $uses $supply] ni {POWER GROUND}} {
      lappend faults "no supply pin $supply"
    }
  }
  set ports [llength [[ord::get_db_block] getBTerms]]
  if {[dict size $pins] != $ports} {
    lappend faults "[dict size $pins] pins in the abstract for $ports ports"
  }
  if {[llength $faults] > 0} {
    stop_stage "the abstract has pins out of place" $faults
  }
  puts "abstract: $cell, [dict size $pins] pins, supplies on TopMetal1"
  exit
}

# LIBRARIES
# The kit characterizes the SRAMs' fast view at -55 C, and that view stands in for the cells' -40 C.
set sram_views {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
}
read_liberty $cell_liberty_dir/sg13g2_stdcell_$view.lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $sram_views $view].lib
}

# CONSTRAINTS
# write_timing_model counts the driving cell of an input into every arc that starts there, the
# clock ports included, and a driving cell hides set_drive. The set_driving_cell lines are
# therefore skipped while the constraints are read, and the inputs are driven ideally.
set ::clock_tree_built 1
rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {args} {}
read_constraints $::env(FLOW_SDC)
rename ::set_driving_cell {}
rename ::sdc_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]

# PARASITICS
# Each corner's model is written on the wires that the flow times at that corner: the nominal
# extraction at the typical corner, its capacitance scaled by 1.12 at the slow corner and by 0.88
# at the fast one.
read_spef $::env(VIEW_SPEF)

# IDEAL INPUTS
set driven {}
foreach port [all_inputs] {
  if {[get_property $port slew_max_rise] > 0 || [get_property $port slew_max_fall] > 0} {
    lappend driven [get_full_name $port]
  }
}
if {[llength $driven] > 0} {
  stop_stage "inputs still see a driver" $driven
}

# TIMING MODEL
puts "TIMING $view"
report_worst_slack -max
report_worst_slack -min
report_checks -to [get_ports ts_valid] -path_delay max
write_timing_model -library_name ${cell}_$view -cell_name $cell $views/${cell}_$view.lib
