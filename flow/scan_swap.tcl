source flow/setup.tcl
source flow/checks.tcl

open_stage 1_floorplan

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# Every flop becomes the scan flop of the same drive, which has the same pins plus SCD and SCE,
# and keeps its name and its floorplan region. Until the chains are stitched, SCD reads the
# flop's own output, so that no input floats.
set swapped 0
set area_before 0
set area_after 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regsub {^sg13g2_df(rbpq?_\d)$} [$master getName] {sg13g2_sdf\1} scan_name]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster $scan_name]
  if {$scan_master eq "NULL" || $scan_master eq ""} {
    error "no scan flop $scan_name for [$inst getName]"
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block $scan_master ${name}_swap]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne "" && [$net getSigType] eq "SIGNAL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan findITerm SCE] connect $scan_enable
  set output [[$scan findITerm Q] getNet]
  if {$output eq "NULL" || $output eq ""} {
    set output [odb::dbNet_create $block ${name}_q]
    [$scan findITerm Q] connect $output
  }
  [$scan findITerm SCD] connect $output
  set group [$inst getGroup]
  if {$group ni {NULL {}}} {
    $group addInst $scan
  }
  incr area_before [expr {[$master getWidth] * [$master getHeight]}]
  incr area_after [expr {[$scan_master getWidth] * [$scan_master getHeight]}]
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

set dbu2 [expr {[$block getDbUnitsPerMicron] ** 2}]
puts [format "scan swap: %d flops, %.0f um2 more cell area" $swapped [expr {($area_after - $area_before) / double($dbu2)}]]

set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain] > 0} {
  stop_stage "flops left without scan" $plain
}

connect_supplies
check_supplies
check_constraints
save_stage 2_scan_swap
