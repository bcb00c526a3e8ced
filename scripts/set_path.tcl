# Liberty and LEF files are taken from the sign-off run's own scripts, so that the figures are
# read on exactly sign-off's views, layout and parasitics. The run's database is read as its DEF.
set run $::env(SIGNOFF_RUN)
set corner $::env(CORNER)
set script [open $run/timing/func/$corner/sta.tcl]
regexp {set ::so::libs \[list ([^\]]*)\]} [read $script] -> libraries
close $script
foreach library $libraries {
  read_liberty [string trim $library \"]
}
set script [open $run/layout/export.tcl]
regexp {set ::so::lefs \[list ([^\]]*)\]} [read $script] -> lefs
close $script
foreach lef $lefs {
  read_lef [string trim $lef \"]
}
read_def $run/layout/final.def
read_spef $run/parasitics/$corner.spef
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# SET PATH
# The flag's data input is found by its net, which the ECO names.
set flag_inputs [get_pins -of_objects [get_nets eco_full_scale_next] -filter "direction == input"]
if {[llength $flag_inputs] == 0} {
  puts "set_path: no pin on eco_full_scale_next"
  exit 1
}
foreach side {max min} {
  set paths [find_timing_paths -from [get_pins u_drain.ts_sum*/CLK] -to $flag_inputs -path_delay $side \
    -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "set_path: no $side path from the tower sums to the flag"
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "set_path $corner %s %.3f from %s" [expr {$side eq "max" ? "setup" : "hold"}] \
    [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

