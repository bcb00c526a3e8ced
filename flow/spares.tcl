source flow/setup.tcl
source flow/checks.tcl

open_stage 4_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# GROUP CONTENTS
# Kind, drive and count of each spare, and the level its inputs are tied to. The buffer is the
# drive 4: 500 um of Metal3 and the next buffer load it with about 0.1 pF, where Liberty gives
# it 0.17 ns of slew and 0.3 ns of delay at the slow corner, against 0.33 and 0.43 ns for the
# drive 2. The drive 8 would save about 0.1 ns a segment, but 100 groups would then reach the
# limit of 1.5% of the cell area.
set group_kinds {
  sdfrbpq 1 1 flop
  nand2   1 2 low
  nor2    1 2 high
  nand4   1 2 low
  nor4    1 1 high
  inv     1 2 low
  mux2    1 1 high
  a21oi   1 1 high
  o21ai   1 1 high
  xor2    1 1 high
  buf     4 1 low
}
set tie_fanout 8
set tie_master(low) sg13g2_tielo
set tie_master(high) sg13g2_tiehi
set group_target $spare_group_target
set line_pitch 440.0                ;# along a band, kept under 500 um after the search moves a group
set line_reach 25.0                 ;# how far a line group may leave its point along the band

# ROLES AND TIES
# The flop's D is tied low and its active-low reset high, so it holds 0, and its scan pins join
# a chain like every other flop's.
set roles {}
set pins(low) 0
set pins(high) 0
foreach {kind drive count level} $group_kinds {
  set master [$db findMaster sg13g2_${kind}_$drive]
  for {set index 0} {$index < $count} {incr index} {
    lappend roles [list ${kind}_$index $master $level]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {$level ne "flop"} {
        incr pins($level)
      } elseif {[$mterm getName] in {D RESET_B}} {
        incr pins([expr {[$mterm getName] eq "D" ? "low" : "high"}])
      }
    }
  }
}
foreach level {low high} {
  set ties($level) [expr {($pins($level) + $tie_fanout - 1) / $tie_fanout}]
  for {set index 0} {$index < $ties($level)} {incr index} {
    lappend roles [list [string range $tie_master($level) 7 end]_$index [$db findMaster $tie_master($level)] tie]
  }
}

# LAYOUT OF A GROUP
# The cells of a group fill three rows in the order above, so that a group spans about 22 um by
# three rows. The flop goes first, beside the ties of its D and reset.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group_rows 3
set order [concat [lrange $roles 0 0] [lrange $roles end-[expr {$ties(low) + $ties(high) - 1}] end] [lrange $roles 1 end-[expr {$ties(low) + $ties(high)}]]]
set total_width 0
foreach role $order {
  incr total_width [[lindex $role 1] getWidth]
}
set capacity [expr {($total_width / $group_rows / $site_width) * $site_width}]
while 1 {
  set layout {}
  set row 0
  set x 0
  foreach role $order {
    set width [[lindex $role 1] getWidth]
    if {$x + $width > $capacity} {
      incr row
      set x 0
    }
    lappend layout [list {*}$role $row $x]
    incr x $width
  }
  if {$row < $group_rows} {
    break
  }
  incr capacity $site_width
}
set group_width $capacity
set group_area 0.0
foreach role $roles {
  set master [lindex $role 1]
  set group_area [expr {$group_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "spares: a group holds %d cells, %.1f um2, in %d rows of %.2f um" \
  [llength $roles] $group_area $group_rows [microns $group_width]]

# CLOCK OF A REGISTER
# Walks back from the clock pin through clock gates, buffers and inverters to a port.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 20 && $net ni {NULL {}}} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set source [$driver getInst]
    set clock_input [$source findITerm CLK]
    if {$clock_input ni {NULL {}}} {
      set net [$clock_input getNet]
      continue
    }
    set inputs {}
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ni {NULL {}}} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [lindex $inputs 0]
  }
  return ""
}

# STRIP BY QUERY
# Bands run between the rows of SRAMs. The end zones are the floorplan's west zone and drain
# output regions, taken across the full height of the core.
set lut_top 0
set bank_rows {}
foreach inst [macro_instances] {
  set box [$inst getBBox]
  if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
    set lut_top [expr {max($lut_top, [$box yMax])}]
  } else {
    dict set bank_rows [$box yMin] [$box yMax]
  }
}
set bank_rows [lsort -integer -stride 2 -index 0 $bank_rows]
set bands [list lane_band [list $lut_top [lindex $bank_rows 0]]]
for {set row 1} {$row < [llength $bank_rows] / 2} {incr row} {
  set name [expr {$row == 1 ? "bank_channel" : "bank_channel_$row"}]
  set low [lindex $bank_rows [expr {2 * $row - 1}]]
  set high [lindex $bank_rows [expr {2 * $row}]]
  # Rows that stand back to back, with only their side halos between, leave no band.
  if {$high - $low > [dbu 100.0]} {
    lappend bands $name [list $low $high]
  }
}

proc region_box {name} {
  set region [[ord::get_db_block] findRegion $name]
  if {$region in {NULL {}}} {
    error "floorplan region $name not found"
  }
  return [lindex [$region getBoundaries] 0]
}
set west_edge [[region_box west_zone] xMax]
set east_edge [[region_box drain_output] xMin]

# Every cell belongs to one area: an end zone, or the band whose middle lies nearest.
proc area_of {x y} {
  global west_edge east_edge bands
  if {$x < $west_edge} {
    return west_zone
  }
  if {$x >= $east_edge} {
    return east_zone
  }
  set best ""
  foreach {name range} $bands {
    lassign $range low high
    set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# REGISTERS AND CELLS BY AREA
set anchors_of {}
set cells_in {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend cells_in [area_of $x $y] [list $x $y]
  if {![$master isSequential]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_drain\.ts_sum} $name]} {
    dict lappend anchors_of drain [list $x $y]
  } elseif {[regexp {^u_axi\.} $name]} {
    dict lappend anchors_of [expr {[clock_of $inst] eq "axi_aclk" ? "axi_side" : "axi_core"}] [list $x $y]
  } elseif {[regexp {^u_sequencer\.} $name]} {
    dict lappend anchors_of sequencer [list $x $y]
  } elseif {[regexp {^u_lane(\d+)\.} $name -> lane]} {
    dict lappend anchors_of lane$lane [list $x $y]
  } elseif {[regexp {^bank\\?\[(\d+)\\?\]\.u_queue\.} $name -> bank]} {
    dict lappend anchors_of queue$bank [list $x $y]
  }
}

# Points are split into clusters of equal count by cutting across the longer side in turn. A
# unit's registers can lie apart (a lane's pin register and its products), and the middle of a
# cluster may then fall between them, so a unit's group aims at the middle of the cluster's
# densest 60 um square. Shares by cell count aim at the plain middle, because the densest square
# of the cells is where routing is tightest.
proc cluster_centers {points count densest_square} {
  if {$count <= 1 && !$densest_square} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    return [list [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]]
  }
  if {$count <= 1} {
    set square [dbu 60.0]
    set bins {}
    foreach point $points {
      lassign $point x y
      dict lappend bins [expr {$x / $square}],[expr {$y / $square}] $point
    }
    set densest {}
    dict for {key members} $bins {
      if {[llength $members] > [llength $densest]} {
        set densest $members
      }
    }
    set sum_x 0
    set sum_y 0
    foreach point $densest {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    return [list [list [expr {$sum_x / [llength $densest]}] [expr {$sum_y / [llength $densest]}]]]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set first [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $first / $count}]
  return [concat [cluster_centers [lrange $sorted 0 [expr {$cut - 1}]] $first $densest_square] \
    [cluster_centers [lrange $sorted $cut end] [expr {$count - $first}] $densest_square]]
}

# TARGETS
# Each target is a point, a reach in x and y, the clock of its flop and its purpose.
set targets {}
proc add_targets {purpose clock points count reach} {
  foreach center [cluster_centers $points $count [expr {$purpose ne "share"}]] {
    lappend ::targets [list {*}$center [dbu $reach] [dbu $reach] $clock $purpose]
  }
}

set unit_groups {drain 20 axi_core 4 axi_side 2 sequencer 4}
foreach key [lsort [dict keys $anchors_of]] {
  if {[regexp {^(lane|queue)\d+$} $key]} {
    dict set unit_groups $key 1
  }
}
dict for {unit count} $unit_groups {
  if {![dict exists $anchors_of $unit]} {
    error "no registers found for the spares of $unit"
  }
  add_targets $unit [expr {$unit eq "axi_side" ? "axi_aclk" : "clk"}] [dict get $anchors_of $unit] $count 60.0
}

# Lines run along the middle of each band from the west zone's middle to the east zone's, with
# no more than line_pitch between neighbours, so that a signal crosses the strip on spare
# buffers. In the east zone the lane band's line climbs to the drain output register.
set line_west [expr {([$core xMin] + $west_edge) / 2}]
set line_east [expr {($east_edge + [$core xMax]) / 2}]
foreach {band range} $bands {
  lassign $range low high
  set y [expr {($low + $high) / 2}]
  set steps [expr {int(ceil(($line_east - $line_west) / double([dbu $line_pitch])))}]
  for {set step 0} {$step <= $steps} {incr step} {
    set x [expr {$line_west + ($line_east - $line_west) * $step / $steps}]
    lappend targets [list $x $y [dbu $line_reach] [expr {($high - $low) / 2}] clk ${band}_line]
  }
}
set drain_low [tcl::mathfunc::min {*}[lmap target $targets {
  expr {[lindex $target 5] eq "drain" ? [lindex $target 1] : 1e12}
}]]
set lane_y [expr {([lindex $bands 1 0] + [lindex $bands 1 1]) / 2}]
set steps [expr {int(ceil(($drain_low - $lane_y) / double([dbu $line_pitch])))}]
for {set step 1} {$step < $steps} {incr step} {
  set y [expr {$lane_y + ($drain_low - $lane_y) * $step / $steps}]
  lappend targets [list $line_east $y [dbu $line_reach] [dbu $line_reach] clk east_climb]
}

# The rest of the groups go to the areas in proportion to their cells, less what each area
# already has, shared by largest remainder and placed at clusters of the area's cells.
set cell_total 0
dict for {area cells} $cells_in {
  incr cell_total [llength $cells]
}
set spare_total [expr {$group_target - [llength $targets]}]
set wanted {}
set deficit_total 0.0
dict for {area cells} $cells_in {
  set have [llength [lsearch -all -exact [lmap target $targets {area_of {*}[lrange $target 0 1]}] $area]]
  set deficit [expr {max(0.0, $group_target * [llength $cells] / double($cell_total) - $have)}]
  dict set wanted $area $deficit
  set deficit_total [expr {$deficit_total + $deficit}]
}
set shares {}
set given 0
set remainders {}
dict for {area deficit} $wanted {
  set exact [expr {$deficit_total > 0 ? $spare_total * $deficit / $deficit_total : 0.0}]
  dict set shares $area [expr {int($exact)}]
  incr given [expr {int($exact)}]
  lappend remainders [list $area [expr {$exact - int($exact)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $spare_total} {
    break
  }
  dict incr shares [lindex $entry 0]
  incr given
}
dict for {area count} $shares {
  if {$count > 0} {
    add_targets share clk [dict get $cells_in $area] $count 80.0
  }
}

# FREE SPACE
# Cell area from global placement is binned in windows one group wide and one row high. A group
# takes three rows of one column where every row is open, which is wholly inside one floorplan
# region or outside all of them, and which no blockage covers. Of those within reach of its
# target, it takes the emptiest, with 0.1 of density charged for every 10 um from the target.
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows_at]]
set first_y [lindex $row_ys 0]

set columns [expr {([$core xMax] - [$core xMin]) / $group_width}]
set bins [expr {[llength $row_ys] + 1}]
array unset used
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set c1 [expr {max(0, ([$box xMin] - [$core xMin]) / $group_width)}]
  set c2 [expr {min($columns - 1, ([$box xMax] - 1 - [$core xMin]) / $group_width)}]
  set r1 [expr {max(0, ([$box yMin] - $first_y) / $row_height)}]
  set r2 [expr {min($bins - 1, ([$box yMax] - 1 - $first_y) / $row_height)}]
  for {set c $c1} {$c <= $c2} {incr c} {
    set x1 [expr {max([$box xMin], [$core xMin] + $c * $group_width)}]
    set x2 [expr {min([$box xMax], [$core xMin] + ($c + 1) * $group_width)}]
    for {set r $r1} {$r <= $r2} {incr r} {
      set y1 [expr {max([$box yMin], $first_y + $r * $row_height)}]
      set y2 [expr {min([$box yMax], $first_y + ($r + 1) * $row_height)}]
      if {$x2 > $x1 && $y2 > $y1} {
        set key $c,$r
        set used($key) [expr {[info exists used($key)] ? $used($key) + ($x2 - $x1) * ($y2 - $y1) : double($x2 - $x1) * ($y2 - $y1)}]
      }
    }
  }
}
set bin_area [expr {double($group_width) * $row_height}]

set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a1 b1 a2 b2 x1 y1 x2 y2} {
  return [expr {$a1 < $x2 && $x1 < $a2 && $b1 < $y2 && $y1 < $b2}]
}

# Returns the region that a window lies in, "" outside all of them, or "crossed".
proc window_region {x1 y1 x2 y2} {
  foreach entry $::region_boxes {
    lassign $entry name a1 b1 a2 b2
    if {[overlaps $a1 $b1 $a2 $b2 $x1 $y1 $x2 $y2]} {
      return [expr {$x1 >= $a1 && $y1 >= $b1 && $x2 <= $a2 && $y2 <= $b2 ? $name : "crossed"}]
    }
  }
  return ""
}

proc row_open {y x1 x2} {
  if {![dict exists $::rows_at $y]} {
    return ""
  }
  foreach piece [dict get $::rows_at $y] {
    lassign $piece a b orient
    if {$a <= $x1 && $x2 <= $b} {
      return $orient
    }
  }
  return ""
}

proc find_window {x y reach_x reach_y} {
  global core group_width row_height first_y columns bins used bin_area group_rows taken blocked
  set c1 [expr {max(0, ($x - $reach_x - [$core xMin]) / $group_width)}]
  set c2 [expr {min($columns - 1, ($x + $reach_x - [$core xMin]) / $group_width)}]
  set r1 [expr {max(0, ($y - $reach_y - $first_y) / $row_height)}]
  set r2 [expr {min($bins - $group_rows, ($y + $reach_y - $first_y) / $row_height)}]
  set best {}
  for {set c $c1} {$c <= $c2} {incr c} {
    set x1 [expr {[$core xMin] + $c * $group_width}]
    set x2 [expr {$x1 + $group_width}]
    for {set r $r1} {$r <= $r2} {incr r} {
      set y1 [expr {$first_y + $r * $row_height}]
      set y2 [expr {$y1 + $group_rows * $row_height}]
      set density 0.0
      set open 1
      for {set k 0} {$k < $group_rows} {incr k} {
        if {[info exists taken($c,[expr {$r + $k}])] || [row_open [expr {$y1 + $k * $row_height}] $x1 $x2] eq ""} {
          set open 0
          break
        }
        set key $c,[expr {$r + $k}]
        set density [expr {$density + ([info exists used($key)] ? $used($key) : 0.0) / $bin_area / $group_rows}]
      }
      if {!$open} {
        continue
      }
      set region [window_region $x1 $y1 $x2 $y2]
      if {$region eq "crossed"} {
        continue
      }
      foreach box $blocked {
        if {[overlaps {*}$box $x1 $y1 $x2 $y2]} {
          set open 0
        }
      }
      if {!$open} {
        continue
      }
      set distance [expr {hypot(($x1 + $x2) / 2.0 - $x, ($y1 + $y2) / 2.0 - $y) / $::dbu}]
      set cost [expr {$density + 0.01 * $distance}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $c $r $region $density]
      }
    }
  }
  return $best
}

# PLACE THE GROUPS
# Targets are served west to east. Every cell is fixed where it is put, so detailed placement
# moves the design's own cells around the group and the group stays whole, and the gates and
# ties are dont_touch, so no repair resizes or removes them. The flop is left free of
# dont_touch, because the tree builder refuses a dont_touch sink.
set scan_enable [[$block findBTerm scan_en] getNet]
set targets [lsort -integer -index 0 $targets]
set report {}
set group 0
foreach target $targets {
  lassign $target x y reach_x reach_y clock purpose
  set found {}
  for {set widen 1} {$widen <= 8 && $found eq ""} {set widen [expr {$widen * 2}]} {
    set found [find_window $x $y [expr {$reach_x * $widen}] [expr {$reach_y * $widen}]]
  }
  if {$found eq ""} {
    error "no room for a spare group near [microns $x] [microns $y] ($purpose)"
  }
  lassign $found cost column first_row region density
  for {set k 0} {$k < $group_rows} {incr k} {
    set taken($column,[expr {$first_row + $k}]) 1
  }
  set origin_x [expr {[$core xMin] + $column * $group_width}]
  set origin_y [expr {$first_y + $first_row * $row_height}]
  set prefix [format "spare_g%03d" $group]

  set clock_net [[$block findBTerm $clock] getNet]
  set insts {}
  foreach role $layout {
    lassign $role name master level row offset
    set inst [odb::dbInst_create $block $master ${prefix}_$name]
    set row_y [expr {$origin_y + $row * $row_height}]
    $inst setOrient [row_open $row_y $origin_x [expr {$origin_x + $group_width}]]
    $inst setLocation [expr {$origin_x + $offset}] $row_y
    $inst setPlacementStatus FIRM
    if {$region ne ""} {
      [lindex [[$block findRegion $region] getGroups] 0] addInst $inst
    }
    dict set insts $name $inst
  }

  # Inputs to their ties, in order, at most tie_fanout pins a tie
  foreach level {low high} {
    set loads($level) {}
  }
  dict for {name inst} $insts {
    set level [lindex [lsearch -inline -index 0 $layout $name] 2]
    if {$level eq "tie"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$level ne "flop"} {
        lappend loads($level) $iterm
        continue
      }
      switch $pin {
        D       { lappend loads(low) $iterm }
        RESET_B { lappend loads(high) $iterm }
        CLK     { $iterm connect $clock_net }
        SCE     { $iterm connect $scan_enable }
      }
    }
  }
  foreach level {low high} {
    set tie_pin [expr {$level eq "low" ? "L_LO" : "L_HI"}]
    for {set index 0} {$index < $ties($level)} {incr index} {
      set tie [dict get $insts [string range $tie_master($level) 7 end]_$index]
      set net [odb::dbNet_create $block ${prefix}_${level}_$index]
      [$tie findITerm $tie_pin] connect $net
      foreach iterm [lrange $loads($level) [expr {$index * $tie_fanout}] [expr {($index + 1) * $tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
    }
  }

  # Until the chains are stitched, the flop's scan data reads its own output.
  set flop [dict get $insts sdfrbpq_0]
  set output [odb::dbNet_create $block ${prefix}_q]
  [$flop findITerm Q] connect $output
  [$flop findITerm SCD] connect $output

  dict for {name inst} $insts {
    if {$inst ne $flop} {
      $inst setDoNotTouch 1
    }
  }
  set middle_x [expr {$origin_x + $group_width / 2}]
  set middle_y [expr {$origin_y + $group_rows * $row_height / 2}]
  lappend report [list $group $purpose [area_of $middle_x $middle_y] $clock $origin_x $origin_y $density $region]
  incr group
}

# COUNTS
# Written to spares.csv, which the check after the tree reads, and printed apart from the design.
set file [open $build/spares.csv w]
puts $file "group,purpose,area,clock,x_um,y_um,density,region,cells,area_um2"
foreach entry $report {
  lassign $entry index purpose area clock x y density region
  puts $file [format "%d,%s,%s,%s,%.2f,%.2f,%.2f,%s,%d,%.2f" $index $purpose $area $clock \
    [microns $x] [microns $y] $density $region [llength $roles] $group_area]
}
close $file

set design_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match spare_* [$inst getName]]} {
    set design_area [expr {$design_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set spare_area [expr {$group * $group_area}]
puts [format "spares: %d groups, %d cells, %.0f um2, %.2f%% of the %.0f um2 of placed design cells" \
  $group [expr {$group * [llength $roles]}] $spare_area [expr {100.0 * $spare_area / $design_area}] $design_area]
foreach area [lsort -unique [lmap entry $report {lindex $entry 2}]] {
  set members [lsearch -all -inline -index 2 $report $area]
  set cells [llength [dict get $cells_in $area]]
  puts [format "spares: %-13s %3d groups, %6d design cells, %5.1f%% of the groups against %5.1f%% of the cells" \
    $area [llength $members] $cells [expr {100.0 * [llength $members] / $group}] [expr {100.0 * $cells / $cell_total}]]
}
foreach purpose [lsort -unique [lmap entry $report {lindex $entry 1}]] {
  puts [format "spares: %-18s %3d groups" $purpose [llength [lsearch -all -index 1 $report $purpose]]]
}

# Gaps along each band's line, west to east, counting every group whose middle lies in the band
foreach {band range} $bands {
  lassign $range low high
  set xs {}
  foreach entry $report {
    set middle_y [expr {[lindex $entry 5] + $group_rows * $row_height / 2}]
    if {$middle_y >= $low && $middle_y <= $high} {
      lappend xs [expr {[lindex $entry 4] + $group_width / 2}]
    }
  }
  set xs [lsort -integer $xs]
  set gaps [lmap a [lrange $xs 0 end-1] b [lrange $xs 1 end] {expr {$b - $a}}]
  puts [format "spares: %s line from x %.0f to %.0f um, %d groups, widest gap %.0f um" $band \
    [microns [lindex $xs 0]] [microns [lindex $xs end]] [llength $xs] [microns [tcl::mathfunc::max {*}$gaps]]]
}

connect_supplies
check_supplies -floorplanning
check_constraints
save_stage 4_spares
