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

# TIMING VIEWS AND EXTRACTION
# The routed stages time the cells with the Liberty that sign-off reads, the flow platform's, and
# extract the wires as sign-off does, so that their repairs aim at sign-off's slack. Placement and
# the tree keep the kit's later Liberty, which reads the worst paths 0.29 ns slower. With sign-off's
# Liberty from the floorplan on, the tree spread the registers' clock arrivals over 0.64 ns in
# place of 0.38, and setup at global route fell from +0.31 to -1.51 ns.
set routed_liberty_dir $platform/lib
set signoff_extraction 1

# SCAN ENABLE
# A leaf of the scan enable tree spans at most this much, so that no far pin hangs on a small leaf.
set scan_leaf_span 120.0
