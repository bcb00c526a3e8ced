# OUTLINE
# Rev A's strip length, grown north to 48% of the cells of the level's first synthesis and its
# sixteen SRAMs.
set outline_cell_area 1755645.3
set outline_core_width 4955.04

# The clock, reset and AXI pins keep rev A's heights.
set trunk_pin_y 396.18

# SPARES
set spare_group_target 120

# FLOORPLAN
# Rows M and N face one shared channel, which left less than half the overflow of three rows
# with their pins south at global route.
set facing_rows 1
