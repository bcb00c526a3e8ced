# TREE LIMITS
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it, and -max_slew sets
# the slew that it aims at on register clock pins.
proc clock_tree_limits {skew slew} {
  return [list -max_skew $skew -max_slew $slew]
}
