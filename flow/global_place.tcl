source flow/setup.tcl
source flow/checks.tcl

open_stage 3_pdn

set_routing_estimate

# PLACEMENT
# A target density under the 60% band limit keeps the cells from piling into the bands while
# the end zones stay empty. The placer swells cells where its global routes are crowded until
# demand falls to the target ratio, and at 1.0 it left the lane band's crossings over the bank 1
# and bank 2 queues full, before the repairs and hold cells that follow fill them further.
global_placement -timing_driven -routability_driven -density 0.55 -routability_target_rc_metric 0.9

# The placer's own repairs date from before its last moves, so slew, load and fanout are
# repaired once more on the final places.
estimate_parasitics -placement
repair_design

report_stage_timing "after global placement"
report_design_area

connect_supplies
check_macros
check_supplies -floorplanning
check_constraints
save_stage 4_global_place
