source flow/setup.tcl
source flow/checks.tcl
source flow/timing.tcl
source eco/eco.tcl

set build $eco
read_physical_views
read_def $build/2_route.def
read_scene_views

# A DEF carries no routing-layer setting, so the base's is set again as the floorplan set it.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set ::clock_tree_built 1
read_mode_constraints
set_wire_parasitics
connect_supplies

# FINAL CHECKS
# Nothing is placed or filled here: the cells and fill stand exactly as in the base.
drt::check_drc -output_file $build/9_drc.rpt
set file [open $build/9_drc.rpt]
set markers [regexp -all -line {^violation type} [read $file]]
close $file
set antennas [check_antennas -report_file $build/9_antenna.rpt]
puts "final: $markers router markers, $antennas antenna violations"
check_placement -verbose
check_supplies

# VIEWS
save_stage 9_final
write_def $build/splitter_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/splitter_final.v

# TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/splitter_final.spef
read_extracted_corners $build/splitter_final.spef
report_scene_timing "final"
report_port_slacks "final"

# CHANGED PATHS
# The set path runs from the tower-sum register to the flag, and the three other changed
# endpoints are the STATUS read, the two ID bits and the flag's own loop.
set flag_inputs [get_pins -of_objects [get_nets eco_full_scale_next] -filter "direction == input"]
set changed_ends [concat $flag_inputs \
  [get_pins -of_objects [get_nets {eco_core_rdata4_* eco_id0_next eco_id1_next}] -filter "direction == input"]]
puts "CHANGED PATHS"
foreach scene [scenes] {
  set line "  $scene"
  foreach side {max min} {
    set paths [find_timing_paths -from [get_pins u_drain.ts_sum*/CLK] -to $flag_inputs -path_delay $side \
      -scenes $scene -sort_by_slack -group_path_count 1]
    append line [format " set_path %s %.3f" [expr {$side eq "max" ? "setup" : "hold"}] \
      [get_property [lindex $paths 0] slack]]
    set paths [find_timing_paths -to $changed_ends -path_delay $side -scenes $scene -sort_by_slack \
      -group_path_count 1]
    append line [format " changed_ends %s %.3f" [expr {$side eq "max" ? "setup" : "hold"}] \
      [get_property [lindex $paths 0] slack]]
  }
  puts $line
}
report_checks -path_delay max -scenes func_slow -from [get_pins u_drain.ts_sum*/CLK] -to $flag_inputs \
  -fields {slew capacitance fanout}
report_checks -path_delay min -scenes func_fast -to $changed_ends
report_checks -path_delay max -scenes func_slow -to [get_ports ts_*] -group_path_count 3
report_checks -path_delay max -scenes func_slow -group_path_count 5 -fields {slew capacitance fanout}
report_checks -path_delay min -scenes func_fast -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

if {$markers > 0 || $antennas > 0} {
  stop_stage "the routed change breaks its rules" [list "$markers markers in $build/9_drc.rpt" \
    "$antennas antenna violations in $build/9_antenna.rpt"]
}
