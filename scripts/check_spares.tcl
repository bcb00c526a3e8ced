# GROUP CONTENTS
# Name within the group and master of every spare; ties carry at most tie_fanout pins.
set contents {
  sdfrbpq_0 sg13g2_sdfrbpq_1
  nand2_0 sg13g2_nand2_1  nand2_1 sg13g2_nand2_1
  nor2_0 sg13g2_nor2_1    nor2_1 sg13g2_nor2_1
  nand4_0 sg13g2_nand4_1  nand4_1 sg13g2_nand4_1
  nor4_0 sg13g2_nor4_1
  inv_0 sg13g2_inv_1      inv_1 sg13g2_inv_1
  mux2_0 sg13g2_mux2_1
  a21oi_0 sg13g2_a21oi_1
  o21ai_0 sg13g2_o21ai_1
  xor2_0 sg13g2_xor2_1
  buf_0 sg13g2_buf_4
  tielo_0 sg13g2_tielo    tielo_1 sg13g2_tielo
  tiehi_0 sg13g2_tiehi    tiehi_1 sg13g2_tiehi    tiehi_2 sg13g2_tiehi
}
set tie_fanout 8

read_db $::env(SPARES_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc result {ok text {details {}}} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    foreach line [lrange $details 0 19] {
      puts "  $line"
    }
    incr ::misses
  }
}

# GROUPS FROM THE SPARES STAGE
set file [open $::env(SPARES_LIST)]
set header [split [gets $file] ,]
set groups {}
while {[gets $file line] >= 0} {
  if {$line eq ""} {
    continue
  }
  set fields [split $line ,]
  if {[llength $fields] != [llength $header]} {
    puts "FAIL unreadable line in $::env(SPARES_LIST): $line"
    exit 1
  }
  set record {}
  foreach key $header value $fields {
    dict set record $key $value
  }
  lappend groups $record
}
close $file
if {[llength $groups] == 0} {
  puts "FAIL no spare groups listed in $::env(SPARES_LIST)"
  exit 1
}

set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d+)_(.+)$} [$inst getName] -> index role]} {
    dict set spares [scan $index %d],$role $inst
  }
}

# CELLS KEPT
set faults {}
foreach group $groups {
  set index [dict get $group group]
  foreach {role master} $contents {
    set name [format "spare_g%03d_%s" $index $role]
    if {![dict exists $spares $index,$role]} {
      lappend faults "$name removed"
      continue
    }
    set inst [dict get $spares $index,$role]
    if {[[$inst getMaster] getName] ne $master} {
      lappend faults "$name is [[$inst getMaster] getName], placed as $master"
    }
    if {$role ne "sdfrbpq_0" && ![$inst isDoNotTouch]} {
      lappend faults "$name lost dont_touch"
    }
    dict unset spares $index,$role
  }
}
dict for {key inst} $spares {
  lappend faults "[$inst getName] belongs to no listed group"
}
result [expr {[llength $faults] == 0}] \
  "[llength $groups] groups of [expr {[llength $contents] / 2}] spares, none removed, resized or added" $faults

# TIES
# Every gate input and the flop's D and reset must still hang on a tie of its own group.
set faults {}
set tie_count 0
set tied_pins 0
foreach group $groups {
  set index [dict get $group group]
  set prefix [format "spare_g%03d_" $index]
  foreach {role master} $contents {
    set inst [$block findInst $prefix$role]
    if {$inst in {NULL {}}} {
      continue
    }
    if {[string match tie* $role]} {
      incr tie_count
      set net {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net in {NULL {}}} {
        lappend faults "$prefix$role drives nothing"
        continue
      }
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$loads > $tie_fanout} {
        lappend faults "$prefix$role drives $loads pins"
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || ($role eq "sdfrbpq_0" && $pin ni {D RESET_B})} {
        continue
      }
      set net [$iterm getNet]
      set driver {}
      if {$net ni {NULL {}}} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [[$other getInst] getName]
          }
        }
      }
      if {![string match ${prefix}tie* $driver]} {
        lappend faults "$prefix$role/$pin is not tied within its group"
      } else {
        incr tied_pins
      }
    }
  }
}
result [expr {[llength $faults] == 0}] \
  "$tied_pins spare inputs on $tie_count ties, at most $tie_fanout pins a tie" $faults

# FLOPS ON THEIR TREES
# A flop's clock net must be driven by a buffer or inverter of the tree, and the walk back
# through the tree must reach its listed clock port without meeting a clock gate.
proc tree_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $depth]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list "" $depth]
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ni {NULL {}}} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return [list "gated at [$driver getName]" $depth]
    }
    set net [lindex $inputs 0]
  }
  return [list "" $depth]
}

set faults {}
set sinks {clk 0 axi_aclk 0}
foreach group $groups {
  set index [dict get $group group]
  set clock [dict get $group clock]
  set name [format "spare_g%03d_sdfrbpq_0" $index]
  set flop [$block findInst $name]
  if {$flop in {NULL {}}} {
    continue
  }
  set net [[$flop findITerm CLK] getNet]
  if {$net in {NULL {}}} {
    lappend faults "$name has no clock"
    continue
  }
  lassign [tree_root $net] root depth
  if {$root ne $clock} {
    lappend faults "$name is clocked from [expr {$root eq "" ? "nothing" : $root}], listed on $clock"
  } elseif {$depth == 0 || [$net getSigType] ne "CLOCK"} {
    lappend faults "$name hangs on [$net getName], which the tree did not build"
  } else {
    dict incr sinks $clock
  }
}
result [expr {[llength $faults] == 0}] \
  "spare flops are sinks of their trees ([dict get $sinks clk] on clk, [dict get $sinks axi_aclk] on axi_aclk)" $faults

# SCAN
# Stitching takes every spare flop into a chain, and none may end one. Port buffers and hold
# cells sit between a chain's last flop and its scan_out pin after the tree, so the walk passes
# through cells of one input.
proc port_beyond {net depth} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inputs 0
    foreach other [$inst getITerms] {
      incr inputs [$other isInputSignal]
    }
    if {![$iterm isInputSignal] || $inputs != 1 || [[$inst getMaster] isSequential]} {
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ni {NULL {}}} {
        set port [port_beyond [$other getNet] [expr {$depth - 1}]]
        if {$port ne ""} {
          return $port
        }
      }
    }
  }
  return ""
}

set faults {}
foreach group $groups {
  set name [format "spare_g%03d_sdfrbpq_0" [dict get $group group]]
  set flop [$block findInst $name]
  if {$flop in {NULL {}}} {
    continue
  }
  set output [[$flop findITerm Q] getNet]
  if {[[$flop findITerm SCD] getNet] eq $output} {
    lappend faults "$name is in no chain"
  }
  if {$output ni {NULL {}} && [set port [port_beyond $output 8]] ne ""} {
    lappend faults "$name ends the chain at $port"
  }
}
result [expr {[llength $faults] == 0}] "spare flops stitched, none at a chain end" $faults

# COUNTS
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    set master [$inst getMaster]
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set design_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_SPACER} && ![string match spare_g* [$inst getName]]} {
    set design_area [expr {$design_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "check_spares: %d groups, %d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells with them" \
  [llength $groups] $cells $area [expr {100.0 * $area / ($design_area + $area)}] [expr {$design_area + $area}]]
foreach key {area purpose} {
  set counts {}
  foreach group $groups {
    dict incr counts [dict get $group $key]
  }
  foreach name [lsort [dict keys $counts]] {
    puts [format "check_spares: %-8s %-18s %3d groups" $key $name [dict get $counts $name]]
  }
}

if {$misses > 0} {
  puts "check_spares: $misses checks failed"
  exit 1
}
puts "check_spares: all checks passed"
