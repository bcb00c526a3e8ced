source flow/setup.tcl

read_physical_views
read_def $build/splitter_placed.def

# The grid is left out, since at this scale its straps would cover the cells.
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} \
  -display_option {{Tracks/Non Pref} false} \
  doc/placed.png
