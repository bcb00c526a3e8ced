source flow/setup.tcl

read_physical_views
set stage $::env(PICTURE_STAGE)
read_def $build/splitter_$stage.def

# The grid is left out, since at this scale its straps would cover the cells. The viewer skips
# cells less than a pixel high, so the picture is drawn at 3.5 um a pixel, and make cuts its
# colours down afterwards to keep the file small.
save_image -resolution 3.5 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} \
  -display_option {{Tracks/Non Pref} false} \
  $build/$stage.png
