source flow/setup.tcl
source flow/checks.tcl
source flow/timing.tcl

use_routed_views

open_clocked_stage 9_final
set out $::env(CORRELATION_OUT)
set parasitics $::env(CORRELATION_PARASITICS)
set signoff $::env(CORRELATION_SIGNOFF)

# PARASITICS
# flow: the extraction of the final layout that the finish stage wrote, as its stages read it.
# signoff: the sign-off run's SPEF of each corner, which carries its own capacitance scale.
# lef_vias: the router's own extraction, with the cut layers at the technology LEF's resistance.
switch $parasitics {
  flow {
    read_extracted_corners $build/splitter_final.spef
  }
  signoff {
    read_spef -corner func_slow $signoff/parasitics/slow_1p08V_125C.spef
    read_spef -corner func_fast $signoff/parasitics/fast_1p32V_m40C.spef
  }
  lef_vias {
    set file [open $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
    set layer {}
    set type {}
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set type {}
      }
      regexp {^\s*TYPE\s+(\S+)} $line -> type
      if {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      }
    }
    close $file
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/lef_vias.spef
    read_extracted_corners $out/lef_vias.spef
  }
  default {
    error "unknown parasitics $parasitics"
  }
}

# PATHS
# The flow's own parasitics pick the endpoints, and every other set times the worst path to each,
# as sign-off reports its slack by endpoint.
set kinds {setup max func_slow 500 hold_slow min func_slow 200 hold_fast min func_fast 200}
set list_file $out/paths.tsv
proc path_row {kind path} {
  set nets {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "input" || [get_property $pin is_clock] || [get_property $pin is_port]} {
      continue
    }
    lappend nets [get_full_name [get_property $pin net]]
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [list $kind $start $end [get_property $path slack] [get_property $path arrival] \
    [get_property $path required] [join $nets " "]]
}

set rows {}
if {$parasitics eq "flow"} {
  set list [open $list_file w]
  foreach {kind side scene count} $kinds {
    # The count holds for each path group, so the worst of all groups are taken from their union.
    set paths [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack -group_path_count $count \
      -endpoint_path_count 1]
    set paths [lrange [lsort -real -command {apply {{a b} {
      expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
    }}} $paths] 0 [expr {$count - 1}]]
    foreach path $paths {
      set row [path_row $kind $path]
      puts $list [join [lrange $row 0 2] \t]
      lappend rows $row
    }
  }
  close $list
} else {
  set list [open $list_file]
  set sides [dict create]
  foreach {kind side scene count} $kinds {
    dict set sides $kind [list $side $scene]
  }
  foreach line [split [string trim [read $list]] \n] {
    lassign [split $line \t] kind start end
    lassign [dict get $sides $kind] side scene
    set to [get_pins -quiet $end]
    if {$to eq ""} {
      set to [get_ports $end]
    }
    set paths [find_timing_paths -path_delay $side -scenes $scene -to $to]
    if {[llength $paths] == 0} {
      error "no $kind path to $end"
    }
    lappend rows [path_row $kind [lindex $paths 0]]
  }
  close $list
}

set table [open $out/$parasitics.tsv w]
puts $table "kind\tstart\tend\tslack\tarrival\trequired\tnets"
foreach row $rows {
  puts $table [join $row \t]
}
close $table
puts "correlation: [llength $rows] paths timed on the $parasitics parasitics"
