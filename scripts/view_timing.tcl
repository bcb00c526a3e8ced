source flow/setup.tcl
source flow/checks.tcl

use_routed_views

set view $::env(VIEW)
set out $::env(VIEW_TIMING)

read_physical_views
read_def $::env(VIEW_DEF)

# LIBRARIES
set sram_views {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
}
read_liberty $cell_liberty_dir/sg13g2_stdcell_$view.lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $sram_views $view].lib
}

# CONSTRAINTS
# Read as the views read them: no driving cells, ideal inputs and the clocks propagated.
set ::clock_tree_built 1
rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {args} {}
read_constraints $::env(FLOW_SDC)
rename ::set_driving_cell {}
rename ::sdc_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]

read_spef $::env(VIEW_SPEF)

# The model's arcs start at the block's clock pins, so the source latency outside the block, which
# the top level adds, is taken out.
set_clock_latency -source 0 [all_clocks]

set file [open $out w]
puts $file "corner $view"

# INPUT CONSTRAINTS
# An arc counts from the port's own edge to the capturing register's clock pin: setup is the data
# delay and the setup time less the capture clock's delay, hold the clock's delay and the hold time
# less the data delay.
set clocks [get_ports {clk axi_aclk}]
foreach port [all_inputs] {
  if {$port in $clocks} {
    continue
  }
  foreach {side check} {max setup min hold} {
    set end [lindex [find_timing_paths -from $port -path_delay $side] 0]
    if {$end eq ""} {
      continue
    }

    # A reset pin's bound is a path delay, not a check at a register.
    if {![$end is_check]} {
      puts $file [format "unchecked %s %s" $check [get_full_name $port]]
      continue
    }
    set points [get_property $end points]
    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set clock_delay [expr {[$end target_clk_delay] * 1e9}]
    set margin [expr {[$end margin] * 1e9}]
    if {$check eq "setup"} {
      set arc [expr {$data + $margin - $clock_delay}]
    } else {
      set arc [expr {$clock_delay + $margin - $data}]
    }
    set clock [get_property $end endpoint_clock]
    puts $file [format "%s %s %s %.5f" $check [get_full_name $port] [get_name $clock] $arc]
  }
}

# CLOCK TO OUTPUT
# The model's clock-to-output arcs carry no derate. Every output carries the constraints' load.
# The latest arrival is held to the model's slowest arc and the earliest to its fastest, which a
# top level reads for hold.
set output_load 0.015
set_load $output_load [all_outputs]
puts $file "load $output_load"
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0

foreach port [all_outputs] {
  foreach {side check} {max output min output_early} {
    set end [lindex [find_timing_paths -to $port -path_delay $side] 0]
    if {$end eq ""} {
      continue
    }
    set clock [get_property $end startpoint_clock]
    if {$clock eq ""} {
      continue
    }
    set arrival [get_property [lindex [get_property $end points] end] arrival]
    puts $file [format "%s %s %s %.5f" $check [get_full_name $port] [get_name $clock] $arrival]
  }
}
close $file
puts "view_timing: $view written to $out"
