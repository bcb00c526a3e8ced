# Liberty and LEF files are taken from the sign-off run's own scripts, so that the figures are
# read on exactly sign-off's views, layout and parasitics. The run's database is read as its DEF.
set run $::env(SIGNOFF_RUN)
set corner slow_1p08V_125C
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
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# As in sign-off's configuration, scan_en is held low in the function mode. Sign-off times the
# ports against budgets that follow the clock tree, which this reading does not, so the worst
# endpoints are taken between registers and SRAMs only.
set_case_analysis 0 [get_ports scan_en]

proc describe {path} {
  return [format "%+.3f ns %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# PATH GROUPS
# The paths that the 12 banks lengthen, by their registers at both ends.
set groups {
  crossbar       {u_lane*}              {u_xbar.entry*}
  queue_entry    {u_xbar.entry*}        {bank*.u_queue.*}
  pending_or     {bank*.u_queue.*}      {u_sequencer.pending_seen*}
  credits        {*}                    {u_sequencer.credit*}
  lut_enable     {u_sequencer.*}        {u_lane*.u_table.u_sram}
  drain_output   {bank*}                {u_drain.*}
}
foreach {name from to} $groups {
  set paths [find_timing_paths -from [get_cells -quiet $from] -to [get_cells -quiet $to] -path_delay max \
    -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "path_groups: FAIL no path for $name"
    exit 1
  }
  puts "path_groups: [format %-13s $name] [describe [lindex $paths 0]]"
}

# WORST ENDPOINTS
set worst {}
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1] {
  set ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {[string first / [lindex $ends 0]] >= 0 && [string first / [lindex $ends 1]] >= 0} {
    lappend worst [list [get_property $path slack] [describe $path]]
  }
}
foreach entry [lrange [lsort -real -index 0 $worst] 0 4] {
  puts "path_groups: worst [lindex $entry 1]"
}
