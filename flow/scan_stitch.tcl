source flow/setup.tcl
source flow/checks.tcl

open_stage 4_global_place

set block [ord::get_db_block]
set chain_count [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_in\[}]]

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL" && [[$inst getMaster] findMTerm SCD] ne ""}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# CLOCK DOMAINS
# A flop's domain is the clock port found by walking back from its clock pin through the clock
# gates and any buffer or inverter.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set source [$driver getInst]
    set inputs {}
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
        lappend inputs $iterm
      }
    }
    set clock_input [$source findITerm CLK]
    if {$clock_input ne "NULL" && $clock_input ne ""} {
      set net [$clock_input getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  error "no clock port found for [$inst getName]"
}

# A synchronizer's first stage samples a port directly and feeds only the next stage, and a
# chain must not end on it.
proc is_first_stage {inst} {
  set input [[$inst findITerm D] getNet]
  if {[llength [$input getBTerms]] == 0} {
    return 0
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"}]
}

set domains {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    set port [clock_port $inst]
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst $x $y]
  }
}

# CHAINS PER DOMAIN
# Chains are shared out by flop count, at least one a domain, by largest remainder.
set total 0
dict for {port flops} $domains {
  incr total [llength $flops]
}
set shares {}
set given 0
dict for {port flops} $domains {
  set exact [expr {$chain_count * [llength $flops] / double($total)}]
  set chains [expr {max(1, int($exact))}]
  dict set shares $port $chains
  lappend remainders [list $port [expr {$exact - $chains}]]
  incr given $chains
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $chain_count} {
    break
  }
  dict incr shares [lindex $entry 0]
  incr given
}
if {$given != $chain_count} {
  error "cannot share $chain_count chains over [dict size $domains] clock domains"
}

# ORDER
# Consecutive flops of a chain should share a gated clock leaf, because a shift hop from one leaf
# to another meets the difference of their clock arrivals and needs hold cells. Flops are
# therefore ordered by leaf first and by place second. A leaf is the clock net at the flop's
# CLK pin: the output of its clock gate, or the clock port for flops without a gate, which the
# tree will serve in clusters of 8 and which are clustered alike here.
proc leaf_pieces {flops} {
  set leaves {}
  foreach flop $flops {
    dict lappend leaves [[[lindex $flop 0] findITerm CLK] getNet] $flop
  }
  set pieces {}
  dict for {net members} $leaves {
    set parts [expr {[llength [$net getBTerms]] > 0 ? [place_clusters $members 8] : [list $members]}]
    foreach part $parts {
      lappend pieces [concat [cluster_center $part] [list $part]]
    }
  }
  return $pieces
}

# Pieces are cut, in order of their centers from south to north, into parts of equal flop count.
# A piece that straddles a cut is split by the height of its flops.
proc cut_pieces {pieces parts} {
  set total 0
  foreach piece $pieces {
    incr total [llength [lindex $piece 2]]
  }
  set result {}
  set current {}
  set taken 0
  set part 1
  foreach piece [lsort -integer -index 1 $pieces] {
    set members [lsort -integer -index 2 [lindex $piece 2]]
    while {[llength $members] > 0} {
      set room [expr {$part < $parts ? $part * $total / $parts - $taken : [llength $members]}]
      set here [lrange $members 0 [expr {$room - 1}]]
      set members [lrange $members $room end]
      if {[llength $here] > 0} {
        lappend current [concat [cluster_center $here] [list $here]]
        incr taken [llength $here]
      }
      if {[llength $members] > 0 || ($part < $parts && $taken == $part * $total / $parts)} {
        lappend result $current
        set current {}
        incr part
      }
    }
  }
  if {[llength $current] > 0 || [llength $result] < $parts} {
    lappend result $current
  }
  return $result
}

# Items are {object x y}. They follow a snake over columns as wide as the set is high, eastward or
# westward.
proc snake {items westward} {
  if {[llength $items] == 0} {
    return {}
  }
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set height [expr {max(20000, [lindex $ys end] - [lindex $ys 0])}]
  set keyed {}
  foreach item $items {
    lassign $item object x y
    set column [expr {$x / $height}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $object $column $along]
  }
  set order [lsort -integer -index 2 $keyed]
  set order [lsort -integer -index 1 {*}[expr {$westward ? "-decreasing" : ""}] $order]
  return [lmap entry $order {lindex $entry 0}]
}

# The pieces of a half follow the snake by their centers, and the flops of each piece follow
# it within the piece.
proc order_pieces {pieces westward} {
  set order {}
  set index 0
  set items [lmap piece $pieces {list [incr index] [lindex $piece 0] [lindex $piece 1]}]
  foreach index [snake $items $westward] {
    lappend order {*}[snake [lindex $pieces [expr {$index - 1}] 2] $westward]
  }
  return $order
}

# CHAIN ENDS
# The last flop of a chain drives its scan_out pin in both modes, and the scan pins sit at the
# south end of the west edge, far from most bands. Each chain therefore ends on the flop of its
# domain nearest to its scan_out pin, which is taken out of the bands, and never on the first
# stage of a synchronizer or on a spare flop.
proc pin_center {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

set chains {}
set spares {}
set index 0
foreach port [lsort [dict keys $domains]] {
  set flops {}
  foreach flop [dict get $domains $port] {
    if {[is_spare [lindex $flop 0]]} {
      lappend spares [concat $flop [list $port]]
    } else {
      lappend flops $flop
    }
  }
  set count [dict get $shares $port]
  set ends {}
  for {set band 0} {$band < $count} {incr band} {
    lassign [pin_center "scan_out\[[expr {$index + $band}]\]"] pin_x pin_y
    set ranked [lsort -integer -index 1 [lmap flop $flops {
      lassign $flop inst x y
      list $inst [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    }]]
    foreach entry $ranked {
      if {![is_first_stage [lindex $entry 0]]} {
        break
      }
    }
    set end [lsearch -exact -index 0 $flops [lindex $entry 0]]
    lappend ends [lindex $flops $end 0]
    set flops [lreplace $flops $end $end]
  }

  # Each domain's pieces are cut into horizontal bands of equal count, one a chain. A chain runs
  # east through the lower half of its band and back west through the upper half, so that it
  # starts and ends at the west edge with the scan pins.
  set band 0
  foreach members [cut_pieces [leaf_pieces $flops] $count] {
    lassign [cut_pieces $members 2] lower upper
    set chain [concat [order_pieces $lower 0] [order_pieces $upper 1]]
    lappend chains [list $port [concat $chain [list [lindex $ends $band]]]]
    incr band
  }
  incr index $count
}

# SPARE FLOPS
# Each spare flop joins the chain of its own clock where it lengthens the chain least, between
# two flops, so that it is never a chain's first or last flop.
set places {}
dict for {port flops} $domains {
  foreach flop $flops {
    dict set places [lindex $flop 0] [lrange $flop 1 2]
  }
}

proc distance {places first second} {
  lassign [dict get $places $first] x1 y1
  lassign [dict get $places $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

foreach spare $spares {
  lassign $spare inst x y port
  set best {}
  set chain_index 0
  foreach entry $chains {
    lassign $entry chain_port chain
    if {$chain_port eq $port} {
      for {set position 1} {$position < [llength $chain]} {incr position} {
        set before [lindex $chain [expr {$position - 1}]]
        set after [lindex $chain $position]
        set cost [expr {[distance $places $before $inst] + [distance $places $inst $after] \
          - [distance $places $before $after]}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $chain_index $position]
        }
      }
    }
    incr chain_index
  }
  lassign $best cost chain_index position
  lset chains $chain_index 1 [linsert [lindex $chains $chain_index 1] $position $inst]
}

set misplaced {}
foreach entry $chains {
  set chain [lindex $entry 1]
  foreach inst [list [lindex $chain 0] [lindex $chain end]] {
    if {[is_spare $inst]} {
      lappend misplaced [$inst getName]
    }
  }
}
if {[llength $misplaced] > 0} {
  stop_stage "spare flops at a chain end" $misplaced
}

# STITCH
set scan_length 0
foreach entry $chains {
  lassign $entry port chain
  set index [lsearch -exact $chains $entry]
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  set port_out [$block findBTerm "scan_out\[$index\]"]
  set old [$port_out getNet]
  $port_out disconnect
  $port_out connect $previous
  set driver [driver_of $old]
  if {$driver ne "" && [llength [$old getITerms]] == 1} {
    odb::dbInst_destroy [$driver getInst]
  }
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }

  set length 0
  set last_x 0
  set last_y 0
  foreach inst $chain {
    lassign [$inst getLocation] x y
    if {$inst ne [lindex $chain 0]} {
      set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    }
    set last_x $x
    set last_y $y
  }
  set scan_length [expr {$scan_length + $length}]
  set leaf_changes 0
  foreach before [lrange $chain 0 end-1] after [lrange $chain 1 end] {
    if {[[$before findITerm CLK] getNet] ne [[$after findITerm CLK] getNet]} {
      incr leaf_changes
    }
  }
  lassign [pin_center "scan_out\[$index\]"] pin_x pin_y
  set reach [expr {abs($last_x - $pin_x) + abs($last_y - $pin_y)}]
  set dbu [$block getDbUnitsPerMicron]
  puts [format "scan chain %d: %s, %d flops, %d leaf changes, %.0f um between flops, last flop %.0f um from scan_out\[%d\]" \
    $index $port [llength $chain] $leaf_changes [expr {$length / double($dbu)}] [expr {$reach / double($dbu)}] $index]
}

# Every flop must now take its scan data from a chain, never from its own output.
set loops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && [[$inst findITerm SCD] getNet] eq [[$inst findITerm Q] getNet]} {
    lappend loops [$inst getName]
  }
}
if {[llength $loops] > 0} {
  stop_stage "flops outside every chain" $loops
}

connect_supplies
check_supplies -floorplanning
check_constraints
save_stage 5_scan_stitch
