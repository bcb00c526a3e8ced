source flow/setup.tcl
source flow/checks.tcl

read_physical_views
read_timing_views
read_verilog $::env(FLOW_NETLIST)
link_design splitter
read_constraints $::env(FLOW_SDC)
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# MACROS BY QUERY
set luts {}
set banks {}
foreach inst [macro_instances] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_1P_512x64* $master] && [regexp {lane(\d+)} $name -> index]} {
    lappend luts [list $index $inst]
  } elseif {[string match RM_IHPSG13_2P_256x32* $master] && [regexp {bank\\?\[(\d+)} $name -> index]} {
    lappend banks [list $index $inst]
  } else {
    error "macro $name ($master) has no place in the floorplan"
  }
}
set luts [lmap entry [lsort -integer -index 0 $luts] {lindex $entry 1}]
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
set lane_count [llength $luts]
set bank_count [llength $banks]

# More than 8 banks no longer fit two rows along the LUT row, so they go into three.
set bank_rows [expr {$bank_count > 8 ? 3 : 2}]
set banks_per_row [expr {($bank_count + $bank_rows - 1) / $bank_rows}]
puts "floorplan: $lane_count LUTs, $bank_count banks in $bank_rows rows of $banks_per_row"

set lut_master [[lindex $luts 0] getMaster]
set bank_master [[lindex $banks 0] getMaster]
set lut_width [microns [$lut_master getWidth]]
set lut_height [microns [$lut_master getHeight]]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]

# OUTLINE
foreach library [[ord::get_db] getLibs] {
  set found [$library findSite CoreSite]
  if {$found ne "NULL" && $found ne ""} {
    set site $found
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set macro_area 0.0
foreach inst [concat $luts $banks] {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# The outline was fixed at RTL freeze on the cell area that synthesis gave then. The netlist's
# own area is only reported, so that a later netlist does not move the outline.
set cell_area $outline_cell_area
set netlist_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set netlist_area [expr {$netlist_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
puts [format "floorplan: %.0f um2 of cells in the netlist, outline set for %.0f um2" $netlist_area $cell_area]

set utilization 0.48
set aspect 4.5
set core_area [expr {($macro_area + $cell_area) / $utilization}]
set core_width [expr {round(sqrt($core_area * $aspect) / $site_width) * $site_width}]
# A derivative keeps the strip's length and grows north.
if {$outline_core_width ne {}} {
  set core_width $outline_core_width
}
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]

set west_zone 220.0                 ;# AXI slave, reset synchronizers, clock entry, scan pins
set east_zone 250.0                 ;# drain output register, ts_* pins
if {$core_width < $west_zone + $east_zone + $lane_count * ($lut_width + 100.0)} {
  error "the LUT row does not fit the strip"
}

set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan: core %.2f x %.2f um, macros %.0f um2" $core_width $core_height $macro_area]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# Metal1 carries the cell pins and rails, so signal routes start on Metal2.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# BANDS
set pin_halo 40.0
set side_halo 10.0

# The rows left between the halos are shared by the lane band and the channels in proportion to
# their logic, counted by registers, the only cells that keep their module's name in the netlist.
set weight(0) 0
for {set row 1} {$row < $bank_rows} {incr row} {
  set weight($row) 0
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^bank\\?\[(\d+)} $name -> index]} {
    incr weight([expr {$index / $banks_per_row}])
  } elseif {[regexp {^u_(lane|xbar|sequencer)} $name]} {
    incr weight(0)
  }
}
set fixed_height [expr {$lut_height + $pin_halo + $bank_rows * ($pin_halo + $bank_height) + ($bank_rows - 1) * $side_halo}]
set band_space [expr {$core_height - $fixed_height}]
if {$band_space <= 0} {
  error "the macro rows do not fit the core height"
}
set weight_total 0
foreach row [array names weight] {
  set weight_total [expr {$weight_total + $weight($row)}]
}

set core_x [expr {$margin_x}]
set core_y [expr {$margin_y}]
set y [expr {$lut_height + $pin_halo}]
if {$facing_rows} {
  # The second and third bank rows face one channel between them, which takes both rows' logic,
  # and the second row stands on the first with only the side halos between.
  set weight(2) [expr {$weight(1) + $weight(2)}]
  set weight(1) 0
}
for {set row 0} {$row < $bank_rows} {incr row} {
  set band [expr {$band_space * $weight($row) / double($weight_total)}]
  if {$row == $bank_rows - 1} {
    set bank_y($row) [expr {$core_height - $bank_height}]
  } elseif {$facing_rows && $row == 1} {
    set bank_y($row) [expr {ceil(($y + $side_halo) / $row_height) * $row_height}]
  } else {
    set bank_y($row) [expr {ceil(($y + $band + $pin_halo) / $row_height) * $row_height}]
  }
  puts [format "floorplan: band %d %.2f um of rows, %d registers" $row [expr {$bank_y($row) - $pin_halo - $y}] $weight($row)]
  set y [expr {$bank_y($row) + $bank_height + ($facing_rows && $row == 1 ? $pin_halo : $side_halo)}]
}

# MACRO PLACEMENT
# Each SRAM has its signal pins on one long edge. The LUTs turn them north into the lane band,
# every bank row turns them south into the band below it.
proc pins_at_bottom {master} {
  set low 0
  set high 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box yMin] < [$master getHeight] / 2} {
      incr low
    } else {
      incr high
    }
  }
  return [expr {$low > $high}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

set lut_orient [expr {[pins_at_bottom $lut_master] ? "MX" : "R0"}]
set bank_orient [expr {[pins_at_bottom $bank_master] ? "R0" : "MX"}]

# Each LUT has a gap to its west for its lane's pin register and pins.
set lane_gap [expr {($core_width - $west_zone - $east_zone - $lane_count * $lut_width) / $lane_count}]
foreach inst $luts {
  set lane [lsearch -exact $luts $inst]
  set x [expr {$west_zone + $lane_gap + $lane * ($lut_width + $lane_gap)}]
  set gap_center($lane) [expr {$core_x + $x - $lane_gap / 2}]
  place_macro -macro_name [$inst getName] -orientation $lut_orient \
    -location [list [expr {$core_x + [snap $x $site_width]}] $core_y]
}

set bank_slot [expr {($core_width - $west_zone - $east_zone) / $banks_per_row}]
foreach inst $banks {
  set index [lsearch -exact $banks $inst]
  set row [expr {$index / $banks_per_row}]
  set column [expr {$index % $banks_per_row}]
  set x [expr {$west_zone + $column * $bank_slot + ($bank_slot - $bank_width) / 2}]
  set orient $bank_orient
  if {$facing_rows && $row == 1} {
    set orient [expr {$bank_orient eq "R0" ? "MX" : "R0"}]
  }
  place_macro -macro_name [$inst getName] -orientation $orient \
    -location [list [expr {$core_x + [snap $x $site_width]}] [expr {$core_y + $bank_y($row)}]]
}

foreach inst [macro_instances] {
  $inst setPlacementStatus FIRM
}
check_macros

# HALOS
# Rows are cut out under every SRAM and its halo, 40 um on the pin edge and 10 um on the others,
# so that no placer or repair step can put a cell there.
set blocked {}
foreach inst [macro_instances] {
  set box [$inst getBBox]
  set halo [list $side_halo $side_halo $side_halo $side_halo]
  if {[pins_at_bottom [$inst getMaster]] == ([$inst getOrient] eq "R0")} {
    lset halo 1 $pin_halo
  } else {
    lset halo 3 $pin_halo
  }
  lassign $halo left bottom right top
  lappend blocked [list \
    [expr {[$box xMin] - round($left * $dbu)}] [expr {[$box yMin] - round($bottom * $dbu)}] \
    [expr {[$box xMax] + round($right * $dbu)}] [expr {[$box yMax] + round($top * $dbu)}]]
}

set site_dbu [$site getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  set cuts {}
  foreach area $blocked {
    lassign $area x1 y1 x2 y2
    if {$y1 < [$box yMax] && $y2 > [$box yMin] && $x1 < [$box xMax] && $x2 > [$box xMin]} {
      lappend cuts [list $x1 $x2]
    }
  }
  if {[llength $cuts] == 0} {
    continue
  }
  set name [$row getName]
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  set pieces {}
  set start $origin_x
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut x1 x2
    set end [expr {$origin_x + (($x1 - $origin_x) / $site_dbu) * $site_dbu}]
    if {$end > $start} {
      lappend pieces [list $start [expr {($end - $start) / $site_dbu}]]
    }
    set start [expr {max($start, $origin_x + (($x2 - $origin_x + $site_dbu - 1) / $site_dbu) * $site_dbu)}]
  }
  if {[$box xMax] > $start} {
    lappend pieces [list $start [expr {([$box xMax] - $start) / $site_dbu}]]
  }
  odb::dbRow_destroy $row
  foreach piece $pieces {
    lassign $piece x sites
    if {$sites >= 10} {
      odb::dbRow_create $block ${name}_$x $site $x $origin_y $orient HORIZONTAL $sites $site_dbu
    }
  }
}

# CHANNEL MOUTHS
# The gaps between the banks of a lower row carry the crossbar's wires up to the banks above,
# and the global route found them the most crowded part of the strip, so cells there are held
# to half density.
for {set row 0} {$row < $bank_rows - 1} {incr row} {
  set members [lrange $banks [expr {$row * $banks_per_row}] [expr {($row + 1) * $banks_per_row - 1}]]
  foreach west [lrange $members 0 end-1] east [lrange $members 1 end] {
    set box [list [expr {[microns [[$west getBBox] xMax]] + $side_halo}] [expr {$core_y + $bank_y($row) - $pin_halo}] \
      [expr {[microns [[$east getBBox] xMin]] - $side_halo}] [expr {$core_y + $bank_y($row) + $bank_height + $side_halo}]]
    create_blockage -region $box -max_density 50
  }
}

# PINS
# Pins are set in rows along an edge, in the order given, starting at a point and stepping along it.
proc place_pin_row {names layer edge start step} {
  global die_width die_height
  set position $start
  foreach name $names {
    switch $edge {
      south { set location [list $position 0] }
      north { set location [list $position $die_height] }
      west  { set location [list 0 $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

set lane_pitch [expr {4 * $site_width}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set names [ports_matching "^tc${lane}_"]
  set start [expr {$gap_center($lane) - $lane_pitch * ([llength $names] - 1) / 2}]
  place_pin_row $names Metal2 south [snap $start $site_width] $lane_pitch
}

set sum_pitch [expr {3 * $site_width}]
set names [ports_matching {^ts_}]
set start [expr {$core_x + $core_width - $east_zone / 2 - $sum_pitch * ([llength $names] - 1) / 2}]
place_pin_row $names Metal2 north [snap $start $site_width] $sum_pitch

# West edge, south to north: scan and test pins beside the LUT row, then the clocks and resets
# at the height of the lane band, where the clock trunk runs east, then the AXI bus.
set west_pitch [expr {6 * 0.42}]
set names [ports_matching {^(scan_|test_mode)}]
place_pin_row $names Metal3 west [snap [expr {$core_y + 20.0}] 0.42] $west_pitch

set trunk_y [expr {$core_y + ($lut_height + $bank_y(0)) / 2}]
if {$trunk_pin_y ne {}} {
  set trunk_y $trunk_pin_y
}
set names {axi_aresetn axi_aclk clk rst_n}
place_pin_row $names Metal3 west [snap [expr {$trunk_y - 1.5 * $west_pitch}] 0.42] $west_pitch

set names [lsearch -all -inline -not -regexp [ports_matching {^axi_}] {^axi_(aclk|aresetn)$}]
place_pin_row $names Metal3 west [snap [expr {$trunk_y + 20.0}] 0.42] $west_pitch

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  stop_stage "ports without a place on an edge" $unplaced
}

# REGIONS
# The registers that meet the ports stay beside them: each lane's pin register in the gap west
# of its LUT, the drain output register in the east zone under the ts_* pins, and the AXI slave
# with both reset synchronizers in the west zone. Only registers keep their module's name, so
# the gates between them are left to the placer.
proc port_registers {pattern depth} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp $pattern [$bterm getName]]} {
      continue
    }
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set nets [list [$bterm getNet]]
    for {set level 0} {$level <= $depth && [llength $nets] > 0} {incr level} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || [expr {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]}]} {
            continue
          }
          if {[$master isSequential]} {
            lappend found $inst
            continue
          }
          foreach other [$inst getITerms] {
            set far [expr {$output ? [$other isInputSignal] : [$other isOutputSignal]}]
            if {$far && [$other getNet] ni {NULL {}}} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $found]
}

# The placer keeps every other cell out of a region, so each one is cut to its registers at half
# density: it spans the given width and grows from the given edge, up or down. A register counts
# at the size of the scan flop that replaces it after the floorplan, and a reserve keeps room for
# the cells that repairs add beside the registers.
proc keep_in_region {name x1 x2 y direction insts {reserve 0.0}} {
  global block dbu
  set area $reserve
  foreach inst $insts {
    set master [$inst getMaster]
    if {[regsub {^sg13g2_df(rbpq?_\d)$} [$master getName] {sg13g2_sdf\1} scan_name]} {
      set master [[ord::get_db] findMaster $scan_name]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set height [expr {ceil($area / 0.5 / ($x2 - $x1))}]
  set y2 [expr {$y + $direction * $height}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value [list $x1 [expr {min($y, $y2)}] $x2 [expr {max($y, $y2)}]] {
    expr {round($value * $dbu)}
  }]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "floorplan: region %s %.0f x %.0f um holds %d registers and %.0f um2 in reserve" \
    $name [expr {$x2 - $x1}] $height [llength $insts] $reserve]
}

set core_top [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]
foreach inst $luts {
  set lane [lsearch -exact $luts $inst]
  set left [expr {$lane == 0 ? $core_x + $west_zone : [microns [[[lindex $luts [expr {$lane - 1}]] getBBox] xMax]] + $side_halo}]
  set right [expr {[microns [[$inst getBBox] xMin]] - $side_halo}]
  keep_in_region lane${lane}_pins $left $right [expr {$core_y + $lut_height}] -1 [port_registers "^tc${lane}_" 2]
}

keep_in_region drain_output [expr {$core_right - $east_zone}] $core_right $core_top -1 [port_registers {^ts_} 2]

set west_registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp {^u_(axi|axi_reset|core_reset)\.} [$inst getName]]} {
    lappend west_registers $inst
  }
}
# The source latency window of axi_aclk gives the AXI ports and the handshakes between the
# clocks about 1 ns of hold to fill, and the repair puts most of those delay cells beside the
# registers. The reserve is their area in the signed-off rev A layout.
set west_hold_area 13200.0
keep_in_region west_zone $core_x [expr {$core_x + $west_zone}] $trunk_y 1 $west_registers $west_hold_area

# CROSSBAR ENTRIES OF THE CHANNEL BANKS
# Entry 4b+l registers lane l's split for bank b, and the pipeline has that register at the bank.
# Left to the placer, the entries of bank 7 sat at x = 2,400 to 3,000 um, between the lanes that
# feed them, and its queue stretched from there to its SRAM through the channel under bank 6.
# Bank 6's queue was pushed east into the gap beside its SRAM, and the wires back to its SRAM,
# its entries and the sequencer overflowed at x = 3,330 to 3,390 um (542 tracks in release 1.1).
# The entries of each bank above the first row are therefore held in a strip at the south edge of
# the channel under their bank, where the splits arrive through the gaps of the row below.
array unset entries
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp {^u_xbar\.entry\\?\[(\d+)\\?\]\.} [$inst getName] -> entry]} {
    lappend entries([expr {$entry / 4}]) $inst
  }
}
foreach inst [lrange $banks $banks_per_row end] {
  set index [lsearch -exact $banks $inst]
  set row [expr {$index / $banks_per_row}]
  set box [$inst getBBox]
  set y [expr {$core_y + $bank_y([expr {$row - 1}]) + $bank_height + $side_halo}]
  set direction 1
  # Facing rows share the channel: the second row's entries stand on its pin edge and the
  # third row's hang from its own.
  if {$facing_rows && $row == 1} {
    set y [expr {$core_y + $bank_y(1) + $bank_height + $pin_halo}]
  } elseif {$facing_rows && $row == 2} {
    set y [expr {$core_y + $bank_y(2) - $pin_halo}]
    set direction -1
  }
  keep_in_region bank${index}_entries [microns [$box xMin]] [microns [$box xMax]] $y $direction $entries($index)
}

connect_supplies
check_supplies
save_stage 1_floorplan
