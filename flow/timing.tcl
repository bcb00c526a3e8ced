# MODES AND CORNERS
# Both modes are closed at both corners, setup at the slow one and hold at both. The kit
# characterizes the SRAMs' fast view at -55 C, against -40 C for the cells, and that view stands
# in for the fast corner.
set corner_libraries {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set mode_constraints [list func $::env(FLOW_SDC) shift $::env(FLOW_SHIFT_SDC)]

proc scenes {} {
  global corner_libraries mode_constraints
  set names {}
  foreach mode [dict keys $mode_constraints] {
    foreach corner [dict keys $corner_libraries] {
      lappend names ${mode}_$corner
    }
  }
  return $names
}

proc read_scene_views {} {
  global kit sram_masters corner_libraries mode_constraints cell_liberty_dir
  dict for {corner views} $corner_libraries {
    lassign $views cell_view sram_view
    set files($corner) [list $cell_liberty_dir/sg13g2_stdcell_$cell_view.lib]
    foreach master $sram_masters {
      lappend files($corner) $kit/sg13g2_sram/lib/${master}_$sram_view.lib
    }
    foreach file $files($corner) {
      read_liberty $file
    }
  }
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
  foreach mode [dict keys $mode_constraints] {
    set_mode $mode
    foreach corner [dict keys $corner_libraries] {
      define_scene ${mode}_$corner -mode $mode -liberty $files($corner)
    }
  }
  set_mode [lindex $mode_constraints 0]
}

# Once the tree stands, the port budgets count from the mean clock arrival at the registers, which
# the constraints find only with the flag set before they are read.
proc read_mode_constraints {} {
  global mode_constraints
  dict for {mode file} $mode_constraints {
    set_mode $mode
    read_constraints $file
    if {[info exists ::clock_tree_built]} {
      set_propagated_clock [all_clocks]
      tighten_output_hold $mode
    }
  }
  set_mode [lindex $mode_constraints 0]
}

# OUTPUT HOLD ON AXI_ACLK
# Sign-off credits no common clock path between a port's register and the reference pin of its
# budget, so the source latency window of axi_aclk (0.9 ns) and the derate on the shared tree
# count against hold at the outputs timed on axi_aclk, where the timer here removes them. The
# flow asks those outputs for that much more hold, and the scan output of the one chain that
# axi_aclk launches in both modes. A chain of clk shares no tree with an axi_aclk reference pin,
# so neither timer credits it, and its scan output keeps the hold that the constraints give.
set output_hold_window 1.2

proc tighten_output_hold {mode} {
  global output_hold_window
  set outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]
  set_output_delay {*}[at_mean_arrival axi_aclk] -min [expr {-$output_hold_window}] $outputs
  set scan_outputs {}
  foreach port [get_ports scan_out*] {
    set paths [find_timing_paths -to $port -path_delay min]
    if {[llength $paths] && [get_full_name [get_property [lindex $paths 0] startpoint_clock]] eq "axi_aclk"} {
      lappend scan_outputs $port
    }
  }
  if {[llength $scan_outputs]} {
    set_output_delay {*}[at_mean_arrival axi_aclk] -min [expr {-$output_hold_window}] $scan_outputs -add_delay
  }
}

# TEST NETS
# scan_en and test_mode are constant in both modes, so the repair passes their nets over, while
# sign-off holds them to Liberty's slew limit. They are repaired with the case analysis lifted.
proc repair_with_test_nets {args} {
  global mode_constraints
  set ports [get_ports {scan_en test_mode}]
  foreach mode [dict keys $mode_constraints] {
    set_mode $mode
    unset_case_analysis $ports
  }
  repair_design {*}$args
  set_mode func
  set_case_analysis 0 $ports
  set_mode shift
  set_case_analysis 1 $ports
  set_mode [lindex $mode_constraints 0]
}

# CLOCK LATENCY
# Measured from the clock's pin, so the source latency window that the constraints give axi_aclk
# is taken out.
proc network_latency {clock corner} {
  set port [get_ports $clock]
  set source [expr {([get_property $port arrival_max_rise] + [get_property $port arrival_min_rise]) / 2}]
  return [expr {[mean_clock_arrival $clock $corner] - $source}]
}

proc open_clocked_stage {name} {
  global build
  read_db $build/$name.odb
  read_scene_views
  set ::clock_tree_built 1
  read_mode_constraints
  set_wire_parasitics
}

proc report_scene_timing {title} {
  puts "TIMING $title"
  foreach scene [scenes] {
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack -group_path_count 1]
      set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
      puts "  $scene [expr {$side eq "max" ? "setup" : "hold"}] worst $slack"
    }
  }
  report_tns
  report_tns -min
}

# CLOCK ARRIVALS
# Arrivals are read late at the slow corner and early at the fast one, each less the clock's
# arrival at its own pin. The registers that meet the ports are found from the port paths.
proc port_registers {} {
  set inputs [get_ports {tc*_data* tc*_valid axi_aw* axi_w* axi_b* axi_ar* axi_r*}]
  set outputs [get_ports {tc*_ready ts_* axi_awready axi_wready axi_b* axi_arready axi_r*}]
  set found {}
  foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    lappend found [get_full_name [get_property [get_property $path endpoint] instance]]
  }
  foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
    lappend found [get_full_name [get_property [get_property $path startpoint] instance]]
  }
  return [lsort -unique $found]
}

proc report_clock_arrivals {} {
  set ports [port_registers]
  foreach clock {clk axi_aclk} {
    foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
      set origin [get_property [get_ports $clock] $property]
      set flops {}
      set macros {}
      set at_ports {}
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set time [expr {[get_property $pin $property] - $origin}]
        lappend flops $time
        if {[get_full_name [get_property $pin instance]] in $ports} {
          lappend at_ports $time
        }
      }
      foreach pin [get_pins -quiet {*.u_sram/A_CLK *.u_sram/B_CLK}] {
        if {$clock in [get_full_name [get_property $pin clocks]]} {
          lappend macros [expr {[get_property $pin $property] - $origin}]
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
      set line [format "clock %s %s: %d registers %.3f to %.3f ns, mean %.3f" $clock $corner \
        [llength $flops] [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] $mean]
      if {[llength $macros]} {
        append line [format ", %d SRAM pins %.3f to %.3f" [llength $macros] \
          [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
      }
      if {[llength $at_ports]} {
        append line [format ", %d port registers %+.3f to %+.3f from the mean" [llength $at_ports] \
          [expr {[tcl::mathfunc::min {*}$at_ports] - $mean}] [expr {[tcl::mathfunc::max {*}$at_ports] - $mean}]]
      }
      puts $line
    }
  }
}

# EXTRACTED WIRES
# The kit's extraction rules are nominal only, and sign-off takes the wire capacitance 12% higher
# at the slow corner and 12% lower at the fast one. On the first routed layout the nominal wires
# read 0.47 ns more setup slack than the higher ones, so the flow times its wires the same way.
# Each scene keeps one set for early and late timing, because a different set on each side would
# count as skew on every hold path.
proc read_extracted_corners {spef} {
  global corner_libraries mode_constraints
  foreach {corner factor} {slow 1.12 fast 0.88} {
    exec awk -v factor=$factor -f flow/scale_spef.awk $spef > $spef.$corner
    foreach mode [dict keys $mode_constraints] {
      read_spef -corner ${mode}_$corner $spef.$corner
    }
  }
}

# A level that sets signoff_extraction writes its routed layout as DEF and has the open extractor
# read it with the technology LEF, as sign-off does. The router's own extraction gives each via a
# tenth of the LEF's resistance, which the platform's wire settings write into the database, and
# reads three times the coupling and half the ground capacitance. At 12 banks it read the worst
# setup paths 68 ps slower than sign-off on average, and 185 ps at most.
proc extract_wires {spef} {
  global build platform signoff_extraction
  if {$signoff_extraction} {
    write_def $build/extraction.def
    set ::env(EXTRACTION_DEF) $build/extraction.def
    set ::env(EXTRACTION_SPEF) $spef
    exec {*}$::env(EXTRACTION_RUN) flow/extract.tcl > $spef.log 2>@1
    file delete $build/extraction.def
  } else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
  }
  read_extracted_corners $spef
}
