# LIBRARIES AND DESIGN
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner typ_1p20V_25C
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_$corner.lib
}
read_verilog $::env(POWER_NETLIST)
link_design splitter

# CONSTRAINTS AND PARASITICS
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)
set_cmd_units -time ns

# ACTIVITY AND POWER
# Every pin of a net takes the net's simulated activity, so nothing is left to propagation.
set nets [get_nets *]
foreach {label file} $::env(POWER_ACTIVITIES) {
  array unset activity
  source $file
  set missing 0
  set annotated 0
  foreach net $nets {
    set name [string map {\\ {}} [get_full_name $net]]
    set pins [get_pins -quiet -of_objects $net]
    if {![info exists activity($name)]} {
      if {[llength $pins]} {
        incr missing
        if {$missing <= 10} { puts "no activity for net $name" }
      }
      continue
    }
    lassign $activity($name) density duty
    if {[llength $pins]} {
      set_power_activity -pins $pins -density $density -duty $duty
      incr annotated [llength $pins]
    }
  }
  puts "$label: $annotated pins annotated, $missing nets with pins have no activity"
  if {$missing} {
    puts "FAIL: $label leaves $missing nets without activity"
    exit 1
  }
  report_power
  report_power -digits 4 -format json > $::env(POWER_OUT)/$label.json
}
puts "power_window: done"
