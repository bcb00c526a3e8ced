source flow/setup.tcl
source flow/checks.tcl
source flow/timing.tcl
source eco/eco.tcl
source eco/pin_order.tcl

open_clocked_stage 9_final
set build $eco
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PIN ORDER
set ports {}
foreach bterm [$block getBTerms] {
  if {[string match ts_* [$bterm getName]]} {
    lappend ports [$bterm getName]
  }
}
if {[catch {read_pin_order doc/integration.rst $ports} order]} {
  stop_stage "the rev B pin order can't be used" [list $order]
}
puts "pins: [llength $order] tower-sum ports from the pin order table, [lindex $order 0] on pin 1"

remove_fillers
global_route -start_incremental

# EAST EDGE
# The bus runs south from the foot of the drain output region, so that the port buffers beside
# the pins stay out of the region, which holds only the output registers.
set region [lindex [[$block findRegion drain_output] getBoundaries] 0]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set pitch [expr {4 * 0.42}]
set top [expr {[$region yMin] / double($dbu)}]
set position [expr {$top - $pitch * ([llength $order] - 1)}]
foreach name $order {
  place_pin -pin_name $name -layer Metal3 -location [list $die_width $position] -force_to_die_boundary
  set position [expr {$position + $pitch}]
}

# PORT BUFFERS
# Every buffer between an output register and its port is set beside the new pin, the one that
# drives the port nearest to it, and the register then drives the wire across the east zone.
proc port_buffers {bterm} {
  set found {}
  set net [$bterm getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      return $found
    }
    lappend found $driver
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set moved {}
foreach name $order {
  set bterm [$block findBTerm $name]
  set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
  set offset 2.0
  foreach inst [port_buffers $bterm] {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set offset [expr {$offset + $width + 1.0}]
    $inst setLocation [expr {round(($core_right - $offset) * $dbu)}] $pin_y
    $inst setPlacementStatus PLACED
    lappend moved $inst
  }
}
puts "pins: [llength $moved] port buffers moved to the east edge"

# LEGALIZE
# Only the moved buffers are free to move, so every other cell keeps its site.
proc lock_cells {free} {
  foreach inst $free {
    set skip($inst) 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists skip($inst)]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

set locked [lock_cells $moved]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES
set touched {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "pins: [llength $touched] nets lose their wires"
global_route -end_incremental

# TIMING ON THE NEW PINS
read_eco_parasitics 2_pins
report_scene_timing "after the pin move"
report_missing "after the pin move" $eco/2_pins_missed.rpt
report_port_slacks "after the pin move"
report_checks -path_delay max -scenes func_slow -to [get_ports ts_*] -fields {slew capacitance fanout}
report_checks -path_delay min -scenes func_fast -to [get_ports ts_*] -fields {slew capacitance fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

check_macros
check_supplies
save_stage 2_pins
