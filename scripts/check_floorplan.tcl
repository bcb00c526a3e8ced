# TARGETS
set utilization_max 0.55            ;# cells and macros over the core, before the clock tree
set band_density_max 0.60           ;# every band and end zone, before the clock tree
set west_zone 220.0
set east_zone 250.0
set sum_edge north                  ;# tower-sum bus: north in the east zone, or east
set pin_halo 40.0
set side_halo 10.0
set chain_count 8
set facing_rows 0                   ;# 1: the second bank row faces north, toward the third
set top_signal_layer Metal5
set bottom_signal_layer Metal1

if {[info exists ::env(FLOW_CHECK_LIMITS)] && $::env(FLOW_CHECK_LIMITS) ne ""} {
  source $::env(FLOW_CHECK_LIMITS)
}

read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set misses 0

proc result {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::misses
  }
}

proc area {box} {
  return [expr {double([$box dx]) * [$box dy] / $::dbu / $::dbu}]
}

proc overlap {box x1 y1 x2 y2} {
  set dx [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
  set dy [expr {min([$box yMax], $y2) - max([$box yMin], $y1)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy / $::dbu / $::dbu : 0.0}]
}

# MACROS AND PIN EDGES
# A macro's pin edge is the side nearest to the middle of its signal pins as placed.
set luts {}
set bank_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
      incr pins
    }
  }
  set distances [list \
    west [expr {$sum_x / $pins - [$box xMin]}] east [expr {[$box xMax] - $sum_x / $pins}] \
    south [expr {$sum_y / $pins - [$box yMin]}] north [expr {[$box yMax] - $sum_y / $pins}]]
  set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set edge($inst) $nearest
  if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
    lappend luts $inst
    result [expr {$nearest eq "north"}] "[$inst getName] pins face $nearest (north)"
  } else {
    dict lappend bank_rows [$box yMin] $inst
  }
}
set row 0
foreach bottom [lsort -integer [dict keys $bank_rows]] {
  set wanted [expr {$facing_rows && $row == 1 ? "north" : "south"}]
  foreach inst [dict get $bank_rows $bottom] {
    result [expr {$edge($inst) eq $wanted}] "[$inst getName] pins face $edge($inst) ($wanted)"
  }
  incr row
}

# HALOS, UTILIZATION AND BANDS
foreach macro [array names edge] {
  set box [$macro getBBox]
  foreach side {west south east north} {
    set width($side) [expr {round(($edge($macro) eq $side ? $pin_halo : $side_halo) * $dbu)}]
  }
  lappend halos [list $macro [expr {[$box xMin] - $width(west)}] [expr {[$box yMin] - $width(south)}] \
    [expr {[$box xMax] + $width(east)}] [expr {[$box yMax] + $width(north)}]]
}

# Bands run between the end zones and are cut at the macro rows: the LUT row, the lane band,
# each bank row and the channel below each upper bank row.
set x_west [expr {[$core xMin] + round($west_zone * $dbu)}]
set x_east [expr {[$core xMax] - round($east_zone * $dbu)}]
set lut_top [tcl::mathfunc::max {*}[lmap inst $luts {[$inst getBBox] yMax}]]
set bands [list [list "LUT row" $x_west [$core yMin] $x_east $lut_top]]
set y $lut_top
set row 0
foreach bottom [lsort -integer [dict keys $bank_rows]] {
  set top [tcl::mathfunc::max {*}[lmap inst [dict get $bank_rows $bottom] {[$inst getBBox] yMax}]]
  lappend bands [list [expr {$row == 0 ? "lane band" : "channel $row"}] $x_west $y $x_east $bottom]
  lappend bands [list "bank row $row" $x_west $bottom $x_east $top]
  set y $top
  incr row
}
if {$y < [$core yMax]} {
  lappend bands [list "north of the banks" $x_west $y $x_east [$core yMax]]
}
lappend bands [list "west zone" [$core xMin] [$core yMin] $x_west [$core yMax]]
lappend bands [list "east zone" $x_east [$core yMin] [$core xMax] [$core yMax]]

set band_count [llength $bands]
for {set band 0} {$band < $band_count} {incr band} {
  set rows($band) 0.0
  set used($band) 0.0
  foreach row [$block getRows] {
    set rows($band) [expr {$rows($band) + [overlap [$row getBBox] {*}[lrange [lindex $bands $band] 1 4]]}]
  }
}

set faults {}
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $box]}]
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  set size [expr {double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $size}]
  incr cells
  foreach halo $halos {
    lassign $halo macro hx1 hy1 hx2 hy2
    if {$x1 < $hx2 && $x2 > $hx1 && $y1 < $hy2 && $y2 > $hy1} {
      lappend faults "[$inst getName] in the halo of [$macro getName]"
    }
  }
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  for {set band 0} {$band < $band_count} {incr band} {
    lassign [lindex $bands $band] name bx1 by1 bx2 by2
    if {$x >= $bx1 && $x < $bx2 && $y >= $by1 && $y < $by2} {
      set used($band) [expr {$used($band) + $size}]
      break
    }
  }
}

result [expr {[llength $faults] == 0}] "halos free of cells ([llength $faults] inside)"
foreach fault [lrange $faults 0 9] {
  puts "  $fault"
}

set utilization [expr {($cell_area + $macro_area) / [area $core]}]
result [expr {$utilization <= $utilization_max}] [format "utilization %.1f%% of the core, %d cells (at most %.0f%%)" \
  [expr {100 * $utilization}] $cells [expr {100 * $utilization_max}]]

for {set band 0} {$band < $band_count} {incr band} {
  set density [expr {$rows($band) > 0 ? $used($band) / $rows($band) : 0.0}]
  result [expr {$density <= $band_density_max}] [format "%s %.1f%% of %.0f um2 of rows (at most %.0f%%)" \
    [lindex $bands $band 0] [expr {100 * $density}] $rows($band) [expr {100 * $band_density_max}]]
}

# PINS
# tc* south, each lane beside its own LUT, ts_* north in the east zone or on the east edge, the
# rest west.
set sorted_luts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $luts]
set faults {}
set supply_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if {[[$pin_box getTechLayer] getName] ne "TopMetal1"} {
          lappend faults "$name has a pin on [[$pin_box getTechLayer] getName]"
        }
        incr supply_pins
      }
    }
    continue
  }
  set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
  if {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } else {
    set side inside
  }
  if {[regexp {^tc(\d)_} $name -> lane]} {
    set lut [lindex $sorted_luts $lane]
    set left [expr {$lane == 0 ? [$core xMin] : [[[lindex $sorted_luts [expr {$lane - 1}]] getBBox] xMax]}]
    set ok [expr {$side eq "south" && [$box xMin] >= $left && [$box xMax] <= [[$lut getBBox] xMin]}]
  } elseif {[string match ts_* $name]} {
    if {$sum_edge eq "north"} {
      set ok [expr {$side eq "north" && [$box xMin] >= $x_east}]
    } else {
      set ok [expr {$side eq $sum_edge}]
    }
  } elseif {[regexp {^(axi_|scan_|test_mode$|clk$|rst_n$)} $name]} {
    set ok [expr {$side eq "west"}]
  } else {
    set ok 0
  }
  if {!$ok} {
    lappend faults "$name on the $side edge"
  }
}
result [expr {[llength $faults] == 0 && $supply_pins > 0}] \
  "[llength [$block getBTerms]] ports on their edges, supply pins on TopMetal1 ([llength $faults] misplaced)"
foreach fault [lrange $faults 0 9] {
  puts "  $fault"
}

# SCAN CHAINS
# A chain is followed from scan_in[i] through SCD and Q, and through any buffer that repair put
# on the way, until it reaches scan_out[i].
proc outputs_of {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

proc next_scan_input {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $inst
      }
      set outputs [outputs_of $inst]
      if {[llength $outputs] == 1 && [[$inst getMaster] findMTerm SCD] in {NULL {}}} {
        lappend pending [[lindex $outputs 0] getNet]
      }
    }
  }
  return ""
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] findMTerm SCD] in {NULL {}}} {
      set outputs [outputs_of $inst]
      if {[llength $outputs] == 1 && [[lindex $outputs 0] getNet] ni {NULL {}}} {
        if {[reaches_port [[lindex $outputs 0] getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ni {NULL {}}} {
    incr scan_flops
  }
}
# A chain must not end on a synchronizer's first stage, a register that samples a port and
# feeds only the next stage's D pin. A port register that feeds logic may end a chain.
proc first_stage {flop} {
  if {[llength [[[$flop findITerm D] getNet] getBTerms]] == 0} {
    return 0
  }
  set loads {}
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $flop} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"}]
}
set chains 0
set chained 0
set index 0
set synchronizer_ends 0
while {[set port [$block findBTerm "scan_in\[$index\]"]] ni {NULL {}}} {
  set net [$port getNet]
  set length 0
  set last ""
  while {[set flop [next_scan_input $net]] ne ""} {
    incr length
    set last $flop
    set net [[$flop findITerm Q] getNet]
    if {$length > $scan_flops} {
      break
    }
  }
  if {$length > 0 && [reaches_port $net "scan_out\[$index\]"]} {
    incr chains
    incr chained $length
  }
  if {$last ne "" && [first_stage $last]} {
    incr synchronizer_ends
  }
  puts "  chain $index: $length flops"
  incr index
}
result [expr {$chains == $chain_count && $chained == $scan_flops && $synchronizer_ends == 0}] \
  "$chains scan chains of $chain_count hold $chained of $scan_flops scan flops, $synchronizer_ends end on a synchronizer"

# ROUTING LAYERS
set tech [ord::get_db_tech]
set low [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set ok [expr {[$block getMinRoutingLayer] >= [[$tech findLayer $bottom_signal_layer] getRoutingLevel] &&
              [$block getMaxRoutingLayer] <= [[$tech findLayer $top_signal_layer] getRoutingLevel]}]
result $ok "signal routing on $low to $high (within $bottom_signal_layer to $top_signal_layer)"

if {$misses > 0} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all targets met"
