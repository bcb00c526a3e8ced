source flow/setup.tcl
source flow/checks.tcl
source flow/timing.tcl

open_clocked_stage 8_global_route
set_routing_estimate

# The stage's routes are not kept in the database, so they are made again for the parasitics.
global_route
estimate_parasitics -global_routing

# WORST SETUP BY PATH GROUP
# Endpoint and startpoint patterns of the paths that the arrangement moves, at the slow corner.
set groups {
  crossbar       {u_lane*}              {u_xbar.entry*}
  queue_entry    {u_xbar.entry*}        {bank*.u_queue.*}
  pending_or     {bank*.u_queue.*}      {u_sequencer.pending_seen*}
  credits        {*}                    {u_sequencer.credit*}
  lut_enable     {u_sequencer.*}        {u_lane*.u_table.u_sram}
  drain_output   {bank*}                {u_drain.*}
}
foreach {name from to} $groups {
  set paths [find_timing_paths -from [get_cells -quiet $from] -to [get_cells -quiet $to] \
    -path_delay max -scenes func_slow -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "arrangement: $name no path"
    continue
  }
  set path [lindex $paths 0]
  puts [format "arrangement: %-13s %+.3f ns %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_scene_timing "arrangement"
