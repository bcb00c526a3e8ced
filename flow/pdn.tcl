source flow/setup.tcl
source flow/checks.tcl

open_stage 2_scan_swap

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the block's supply pins, and TopMetal2 is left to the top level. In
# the cell rows Metal5 would run along the rails and cut their via stacks up to TopMetal1, so
# Metal5 straps are laid over the SRAMs only.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAMs bring VDD!, VDDARRAY! and VSS! up as Metal4 columns, and VDD! covers only the
# periphery next to the pin edge (39 um of the LUT, 47 um of the bank). Metal5 straps cross every
# column at a 30 um pitch, so that each supply region gets at least one strap of its net.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 30.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_macros
check_supplies -floorplanning
save_stage 3_pdn
