# PIN ORDER TABLE
# Reads the simple table under the heading "Rev B pin order" and returns the port names from pin 1
# upwards. A row is "from to ports", and a bus range [a:b] runs from bit a to bit b. The table
# must cover pins 1 to N without a gap or an overlap and name every port of ports exactly once.
proc read_pin_order {file ports} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle

  set heading [lsearch -exact [lmap line $lines {string trim $line}] "Rev B pin order"]
  if {$heading < 0} {
    error "pin order: no heading \"Rev B pin order\" in $file"
  }
  set rules {}
  set rows {}
  foreach line [lrange $lines [expr {$heading + 2}] end] {
    if {[regexp {^=+(\s+=+)+\s*$} $line]} {
      lappend rules $line
      if {[llength $rules] == 3} {
        break
      }
      continue
    }
    if {[llength $rules] == 1 && [string trim $line] ne ""} {
      if {[lrange $line 0 2] ne {from to ports}} {
        error "pin order: header \"[string trim $line]\" is not \"from to ports\""
      }
    } elseif {[llength $rules] == 2 && [string trim $line] ne ""} {
      lappend rows [string trim $line]
    }
  }
  if {[llength $rules] != 3} {
    error "pin order: the table under \"Rev B pin order\" is not closed"
  }

  set order {}
  foreach row $rows {
    if {![regexp {^(\d+)\s+(\d+)\s+(\w+)(?:\[(\d+)(?::(\d+))?\])?$} $row -> from to name first last]} {
      error "pin order: row \"$row\" is not read"
    }
    if {$last eq ""} {
      set last $first
    }
    if {$first eq ""} {
      set names [list $name]
    } else {
      set step [expr {$last >= $first ? 1 : -1}]
      set names {}
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$name\[$bit\]"
      }
    }
    if {$to - $from + 1 != [llength $names]} {
      error "pin order: row \"$row\" gives [llength $names] ports for [expr {$to - $from + 1}] pins"
    }
    set pin $from
    foreach port $names {
      lappend order $pin $port
      incr pin
    }
  }

  set pins [dict create]
  set seen [dict create]
  foreach {pin port} $order {
    if {[dict exists $pins $pin]} {
      error "pin order: pin $pin is given to [dict get $pins $pin] and $port"
    }
    if {[dict exists $seen $port]} {
      error "pin order: $port is on pins [dict get $seen $port] and $pin"
    }
    dict set pins $pin $port
    dict set seen $port $pin
  }
  set result {}
  for {set pin 1} {$pin <= [dict size $pins]} {incr pin} {
    if {![dict exists $pins $pin]} {
      error "pin order: pin $pin has no port"
    }
    lappend result [dict get $pins $pin]
  }
  set missing [lmap port $ports {expr {[dict exists $seen $port] ? [continue] : $port}}]
  set extra [lmap port $result {expr {$port in $ports ? [continue] : $port}}]
  if {[llength $missing] > 0} {
    error "pin order: [llength $missing] ports have no pin: [lrange $missing 0 9]"
  }
  if {[llength $extra] > 0} {
    error "pin order: [llength $extra] pins name no such port: [lrange $extra 0 9]"
  }
  return $result
}

# STANDALONE CHECK
# tclsh eco/pin_order.tcl TABLE RTL reads the table against the ts_* outputs that the RTL top
# declares, and exits 1 on a fault.
if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
  lassign $argv table rtl
  set handle [open $rtl]
  set text [read $handle]
  close $handle
  set ports {}
  foreach {-> last first name} [regexp -all -inline {output\s+logic\s+(?:\[(\d+):(\d+)\]\s+)?(ts_\w+)} $text] {
    if {$last eq ""} {
      lappend ports $name
    } else {
      for {set bit $first} {$bit <= $last} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    }
  }
  if {[catch {read_pin_order $table $ports} result]} {
    puts "FAIL: $result"
    exit 1
  }
  puts "PASS: $table places [llength $result] of [llength $ports] ports, [lindex $result 0] on pin 1"
}
