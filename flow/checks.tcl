proc stop_stage {title faults} {
  puts "FAIL: $title ([llength $faults])"
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  exit 1
}

# TIMING SETUP
# check_setup also lists the reset inputs and their first synchronizer stage, which a max delay
# times with no clock. An item passes here only if the timer finds a finite slack through it.
proc check_constraints {} {
  set report $::build/check_setup.txt
  check_setup -verbose > $report
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set faults {}
  set warning ""
  foreach line $lines {
    if {[regexp {^Warning: (.*)} $line -> warning]} {
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $warning eq ""} {
      continue
    }
    if {![regexp {missing set_(input|output)_delay|unconstrained endpoints} $warning]} {
      lappend faults "$warning: $name"
      continue
    }
    set object [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    if {$object eq "" || [get_property $object slack_max] eq "INF"} {
      lappend faults "$warning: $name"
    }
  }
  if {[llength $faults] > 0} {
    stop_stage "constraints leave paths untimed" $faults
  }
  puts "constraints: every endpoint and port timed"
}

# MACROS
proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set macros [macro_instances]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid at $x $y"
    }
  }
  foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    stop_stage "illegal macros" $faults
  }
  puts "macros: [llength $macros] inside the core, on grid, no overlap"
}

# SUPPLIES
# Until the cells are legal, the grid is checked without them (-floorplanning).
proc check_supplies {args} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq ""} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    stop_stage "unconnected supply pins" $faults
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] > 0} {
      if {[catch {check_power_grid -net [$net getName] {*}$args} message]} {
        stop_stage "supply grid of [$net getName] is broken" [list $message]
      }
    }
  }
  puts "supplies: every supply pin connected"
}
