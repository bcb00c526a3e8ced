source flow/setup.tcl
source flow/checks.tcl

open_stage 5_scan_stitch

set_routing_estimate

# REPAIR
# The stitch moved every SCD pin and added a load to every flop output, so slew, load and fanout
# are repaired again before the cells are made legal.
estimate_parasitics -placement
repair_design
connect_supplies

# TEST NETS
# scan_en and test_mode are constant in both modes, so the repair leaves their nets unbuffered,
# while sign-off still holds them to Liberty's slew limit. They are repaired with the case
# analysis lifted, and with a margin for the routed wires.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
connect_supplies

# LEGALIZE
detailed_placement
improve_placement

# Gates come from synthesis at their smallest sizes. The paths that placement leaves late are
# sized and buffered on the legal places against the ideal clock, and made legal once more.
estimate_parasitics -placement
repair_timing -setup
connect_supplies
detailed_placement
check_placement -verbose

report_stage_timing "after detailed placement"
report_design_area

# CONGESTION
global_route -allow_congestion -verbose -congestion_report_file $build/6_congestion.rpt

connect_supplies
check_macros
check_supplies
save_stage 6_detail_place
write_def $build/splitter_placed.def
write_verilog $build/splitter_placed.v
