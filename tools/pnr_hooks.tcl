# TREE LIMITS
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it, and -max_slew sets
# the slew that it aims at on register clock pins.
proc clock_tree_limits {skew slew} {
  return [list -max_skew $skew -max_slew $slew]
}

# ECO LIMITS
# On a frozen netlist and tree, laypnr's timing repair must not move cells along late paths,
# rebuild logic or copy registers, which it does by default.
proc eco_repair_limits {} {
  return [list -skip_cell_moves -skip_remap -copy_registers off]
}
