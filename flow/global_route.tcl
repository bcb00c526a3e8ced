source flow/setup.tcl
source flow/checks.tcl
source flow/timing.tcl

open_clocked_stage 7_clock_tree
set_routing_estimate

# SCAN ENABLE TREE AGAIN
# The tree builder moves clock gates toward their registers, and at 12 banks it took the drain
# gate 2.2 mm away from the leaf that it shared with seven bank 8 cells. A level that bounds a
# leaf's span builds the scan enable tree again once the clock tree stands, so that the global
# routes see compact leaves.
if {$scan_leaf_span ne ""} {
  build_scan_enable_tree $scan_leaf_span
  connect_supplies
  detailed_placement
}

# GLOBAL ROUTE
global_route -verbose -congestion_report_file $build/8_congestion.rpt
estimate_parasitics -global_routing
report_scene_timing "after global route"

# REPAIR ON ROUTES
global_route -start_incremental
repair_with_test_nets
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1
remove_dead_buffers
connect_supplies
detailed_placement
global_route -end_incremental

# ANTENNAS
# Diodes go in with a fifth of the ratio to spare, so that the detailed routes, which differ from
# the guides, still meet the rule.
repair_antennas sg13g2_antennanp -ratio_margin 20
connect_supplies
check_placement -verbose
check_antennas

estimate_parasitics -global_routing
report_scene_timing "after repair on global routes"
report_checks -path_delay max -scenes func_slow -group_path_count 5 -fields {slew capacitance fanout}
report_checks -path_delay min -scenes func_fast -group_path_count 5
report_clock_arrivals
report_design_area

check_macros
check_supplies
check_constraints
save_stage 8_global_route
