source flow/setup.tcl

set_thread_count $::env(FLOW_THREADS)
read_physical_views
read_def $::env(METAL_DEF)
set block [ord::get_db_block]

set file [open $::env(METAL_NETS)]
set changed [lsearch -all -inline -not [split [read $file] \n] {}]
close $file
set routed {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: no net $name in $::env(METAL_DEF)"
  }
  dict set routed $name 1
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# BRANCHES
# A net that keeps its wiring is routed only between its new loads and the nearest pin already
# on it. Its present wiring stands as fixed shapes of its own, and its other pins are taken off
# in this session alone.
if {[info exists ::env(METAL_BRANCHES)] && [file exists $::env(METAL_BRANCHES)]} {
  set file [open $::env(METAL_BRANCHES)]
  foreach line [split [read $file] \n] {
    if {$line eq {}} continue
    lassign [split $line " "] name load pin anchor anchor_pin
    dict lappend branch_pins $name "$load/$pin" "$anchor/$anchor_pin"
  }
  close $file
}

# HELD WIRING
# The router rips up and moves the wires of neighbouring nets, clock trunks included, so every
# net that the change leaves alone is turned into a special net whose shapes stand as fixed
# special wires. This session only finds the new wiring, which is spliced into the patched DEF.
set shape [odb::new_dbShape]
set iterator [odb::new_dbWireShapeItr]
set held 0
set held_nets {}
set boxes 0
proc hold_wire {net wire} {
  set special [odb::dbSWire_create $net ROUTED]
  set count 0
  $::iterator begin $wire
  while {[$::iterator next $::shape]} {
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      if {$via eq "NULL"} {
        set via [$::shape getVia]
      }
      lassign [$::shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] \
        [$::shape xMax] [$::shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

if {[info exists branch_pins]} {
  dict for {name pins} $branch_pins {
    set net [$block findNet $name]
    dict set routed $name 1
    lappend held_nets $net
    if {[$net getWire] ne "NULL"} {
      hold_wire $net [$net getWire]
    }
    foreach iterm [$net getITerms] {
      if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $pins} {
        $iterm disconnect
      }
    }
  }
  puts "route: [dict size $branch_pins] nets keep their wiring and take a branch"
}

foreach net [$block getNets] {
  if {[dict exists $routed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    continue
  }
  incr boxes [hold_wire $net $wire]
  $net setSpecial
  lappend held_nets $net
  incr held
}
puts "route: $held nets held as $boxes special shapes, [dict size $routed] nets to route"

# ROUTE
# Metal1 to Metal3 only, so that Via3 and every layer above it keep their shapes.
set top $::env(METAL_TOP_LAYER)
set_routing_layers -signal Metal2-$top
set_routing_estimate
global_route -verbose
file delete -force $::env(METAL_DRC)
detailed_route -output_drc $::env(METAL_DRC) -bottom_routing_layer Metal1 -top_routing_layer $top \
  -droute_end_iter 30 -verbose 1

# The held shapes are dropped again before the DEF is written, because some of them (pin stubs
# of odd width) can't be written as special wires, and the splice takes only the routed nets.
foreach net $held_nets {
  odb::dbNet_destroySWires $net
}
write_def $::env(METAL_OUT)
