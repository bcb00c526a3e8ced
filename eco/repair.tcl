source flow/setup.tcl
source flow/checks.tcl
source flow/timing.tcl
source eco/eco.tcl

set build $eco
open_clocked_stage 2_pins
hold_clock_tree
read_eco_parasitics 3_repair_start

# REPAIR
# Data-path cells only: sizes, buffers and delay cells, with the flow's margins on extracted wires.
# The flow has asked the scan outputs for more hold than sign-off does, and on the layout of
# 0cbd965 seven of them fall short of that window by up to 0.28 ns, where setup repair trades
# their hold for setup. Setup and hold are therefore repaired only when some other end falls under
# the margin, so that the ECO spends no cells on paths that it leaves as they are.
proc short_ends {side margin} {
  set ends {}
  foreach path [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    if {![string match scan_out* $end]} {
      lappend ends $end
    }
  }
  return $ends
}

set pins [net_pins]
set states [cell_states]
global_route -start_incremental
repair_with_test_nets -cap_margin 15 -slew_margin 15

set short [short_ends max 0.1]
puts "repair: [llength $short] setup ends under 0.1 ns besides the scan outputs"
if {[llength $short] > 0} {
  repair_timing -setup -setup_margin 0.1 -skip_last_gasp {*}[eco_repair_limits]
}

set short [short_ends min 0.1]
puts "repair: [llength $short] hold ends under 0.1 ns besides the scan outputs"
if {[llength $short] > 0} {
  repair_timing -hold -hold_margin 0.1 {*}[eco_repair_limits]
}
connect_supplies
legalize_changed $states
clear_changed_wires $pins $states
global_route -end_incremental

# DETAILED ROUTE
file delete -force $eco/3_route_drc.rpt
detailed_route -output_drc $eco/3_route_drc.rpt -droute_end_iter 64 -verbose 1
check_placement -verbose
check_supplies

# Saved under the flow's name, so that the flow's finish and view scripts run on this folder as
# they stand.
save_stage 8_detail_route

set markers 0
if {[file exists $eco/3_route_drc.rpt]} {
  set file [open $eco/3_route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "detailed route: $markers markers"
puts "detailed route: [check_antennas -report_file $eco/3_antenna.rpt] antenna violations"

# TIMING AFTER REPAIR
read_eco_parasitics 3_repair
report_scene_timing "after repair"
report_missing "after repair" $eco/3_repair_missed.rpt
report_port_slacks "after repair"
report_checks -path_delay max -scenes func_slow -group_path_count 5 -fields {slew capacitance fanout}
report_checks -path_delay min -scenes func_fast -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_arrivals
report_design_area
