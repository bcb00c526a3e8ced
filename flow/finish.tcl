source flow/setup.tcl
source flow/checks.tcl
source flow/timing.tcl

use_routed_views

# A level that mends its routed layout in a stage of its own hands that stage on.
set input 8_detail_route
if {[info exists ::env(FLOW_INPUT_STAGE)] && $::env(FLOW_INPUT_STAGE) ne ""} {
  set input $::env(FLOW_INPUT_STAGE)
}
open_clocked_stage $input

# FILL
# Plain fill cells only, because the decap cells break M1.b beside routed Metal1.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement -verbose

# FINAL CHECKS
drt::check_drc -output_file $build/9_drc.rpt
set file [open $build/9_drc.rpt]
set markers [regexp -all -line {^violation type} [read $file]]
close $file
set antennas [check_antennas -report_file $build/9_antenna.rpt]
puts "final: $markers router markers, $antennas antenna violations"
if {$markers > 0 || $antennas > 0} {
  stop_stage "the routed layout breaks its rules" [list "$markers markers in $build/9_drc.rpt" \
    "$antennas antenna violations in $build/9_antenna.rpt"]
}
check_macros
check_supplies
check_constraints

# VIEWS
# Extraction drops the router's patches from the database, so the views are written first.
save_stage 9_final
write_def $build/splitter_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/splitter_final.v

# TIMING
extract_wires $build/splitter_final.spef
report_scene_timing "final"
foreach scene [scenes] {
  set paths [find_timing_paths -path_delay min -scenes $scene -to [get_pins *.u_sram/*] -sort_by_slack]
  puts [format "  %s hold into the SRAMs worst %.3f" $scene [get_property [lindex $paths 0] slack]]
}
report_checks -path_delay max -scenes func_slow -group_path_count 5 -fields {slew capacitance fanout}
report_checks -path_delay min -scenes func_fast -group_path_count 5
report_checks -path_delay min -scenes shift_fast -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_arrivals
report_design_area
