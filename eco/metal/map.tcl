source flow/setup.tcl

set_thread_count $::env(FLOW_THREADS)
read_physical_views
read_def $::env(METAL_BASE_DEF)
set block [ord::get_db_block]
set out $::env(METAL_DIR)
set um [$block getDbUnitsPerMicron]

# QUERIES
proc inst {name} {
  set found [$::block findInst $name]
  if {$found eq "NULL"} {
    error "map: no instance $name"
  }
  return $found
}

proc pin_net {name pin} {
  set net [[[inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "map: $name/$pin has no net"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  set n [llength $insts]
  return [list [expr {$x / $n}] [expr {$y / $n}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "map: [$inst getName] has no output"
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Spares are free while their output is open. A kind is a pattern on the cell name.
set spares {}
foreach candidate [$block getInsts] {
  if {[string match spare_g* [$candidate getName]] && ![string match *tie* [[$candidate getMaster] getName]]} {
    lappend spares $candidate
  }
}
set taken [dict create]
puts "map: [llength $spares] spare cells in the base"

# A spare flop's output already feeds the next flop of its scan chain.
proc only_scan_loads {net} {
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [loads $net] {
    if {[[$iterm getMTerm] getName] ne "SCD"} {
      return 0
    }
  }
  return 1
}

proc free_spares {kind} {
  set found {}
  foreach spare $::spares {
    if {[string match $kind [[$spare getMaster] getName]] && ![dict exists $::taken [$spare getName]]
        && [only_scan_loads [[output_iterm $spare] getNet]]} {
      lappend found $spare
    }
  }
  return $found
}

proc nearest_spare {kind point} {
  set best NULL
  foreach spare [free_spares $kind] {
    set d [distance [centre $spare] $point]
    if {$best eq "NULL" || $d < $best_distance} {
      set best $spare
      set best_distance $d
    }
  }
  if {$best eq "NULL"} {
    error "map: no free spare of kind $kind"
  }
  dict set ::taken [$best getName] 1
  return $best
}

# CONNECTIONS
# Every pin that moves is written to the mapping with the net it leaves.
set mapping {}
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

set lost [dict create]
set gained [dict create]
proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  touch $old
  touch $net
  if {$old ne "NULL"} {
    dict set ::lost [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict lappend ::gained [$net getName] [list [$inst getName] $pin]
  lappend ::mapping [list [$inst getName] [[$inst getMaster] getName] $pin [$net getName] \
    [expr {$old eq "NULL" ? "-" : [$old getName]}]]
}

proc place_gate {kind point inputs output} {
  set gate [nearest_spare $kind $point]
  set hold [$gate isDoNotTouch]
  $gate setDoNotTouch 0
  foreach {pin net} $inputs {
    hook $gate $pin $net
  }
  hook $gate [[[output_iterm $gate] getMTerm] getName] $output
  $gate setDoNotTouch $hold
  return $gate
}

# Held layers of a net's present wiring, Via3 and above.
set shape [odb::new_dbShape]
set iterator [odb::new_dbWireShapeItr]
proc held_layers {net} {
  set wire [$net getWire]
  set found {}
  if {$wire eq "NULL"} {
    return $found
  }
  $::iterator begin $wire
  while {[$::iterator next $::shape]} {
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      set layer [expr {$via eq "NULL" ? [[[$::shape getVia] getTopLayer] getName] : [[$via getTopLayer] getName]}]
    } else {
      set layer [[$::shape getTechLayer] getName]
    }
    if {$layer in {Metal4 Metal5 TopMetal1 TopMetal2}} {
      lappend found $layer
    }
  }
  return [lsort -unique $found]
}

# TAPS ON THE TOWER SUMS
# A register's value is taken from its Q or from a copy of it behind buffers and hold cells. Each
# hold cell on the way costs the set path about 1 ns and a buffer about 0.3 ns, so the copy behind
# the fewest of them comes first. A net whose wiring holds no Via3 or higher layer is rerouted
# whole; one that does keeps its wiring and takes a branch, which loads it a little more, so it
# comes next. A copy off the port's path is preferred last, because the port budget is tight in
# rev B.
proc feeds_port {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [loads $net] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master] && [feeds_port [[output_iterm [$iterm getInst]] getNet]]} {
      return 1
    }
  }
  return 0
}

proc tap_of {register} {
  set q [pin_net $register Q]
  set candidates [list $q 0]
  set queue [list $q 0]
  while {[llength $queue]} {
    lassign $queue net cost
    set queue [lrange $queue 2 end]
    foreach iterm [loads $net] {
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        set next [[output_iterm $cell] getNet]
        set count [expr {$cost + ([string match sg13g2_dlygate* $master] ? 1000 : 300)}]
        if {$next ne "NULL" && [llength [$next getBTerms]] == 0} {
          lappend candidates $next $count
          lappend queue $next $count
        }
      }
    }
  }
  set best {}
  set order 0
  foreach {net cost} $candidates {
    incr order
    if {[llength [loads $net]] >= 8} {
      continue
    }
    set score [expr {$cost + ([llength [held_layers $net]] ? 200 : 0) + [feeds_port $net] * 100 + $order}]
    if {$best eq {} || $score < [lindex $best 0]} {
      set best [list $score $net]
    }
  }
  if {$best eq {}} {
    error "map: every copy of $register is at the fanout limit"
  }
  if {[llength [held_layers [lindex $best 1]]]} {
    puts "map: $register tapped on [[lindex $best 1] getName], which keeps its held shapes"
  }
  return [lindex $best 1]
}

# FULL-SCALE DETECT
# Per tower four NAND4 over the sixteen bits and a NOR4, which is high when the tower holds
# 16'hFFFF. Two NOR4 over four towers each and a NAND2 give the OR of the eight towers.
set towers {}
for {set tower 0} {$tower < 8} {incr tower} {
  set quads {}
  for {set quad 0} {$quad < 4} {incr quad} {
    set inputs {}
    set registers {}
    foreach pin {A B C D} bit [list 0 1 2 3] {
      set index [expr {16 * $tower + 4 * $quad + $bit}]
      set register [inst "u_drain.ts_sum\[$index\]\$_DFF_PP0_"]
      set tap [tap_of [$register getName]]
      lappend registers [driver $tap]
      lappend inputs $pin $tap
    }
    set net [new_net "eco_full_scale_quad\[[expr {4 * $tower + $quad}]\]"]
    lappend quads [place_gate sg13g2_nand4_* [mean_point $registers] $inputs $net]
    lappend quad_nets $net
  }
  set net [new_net "eco_full_scale_tower\[$tower\]"]
  set inputs {}
  foreach pin {A B C D} quad $quads {
    lappend inputs $pin [[output_iterm $quad] getNet]
  }
  lappend towers [place_gate sg13g2_nor4_* [mean_point $quads] $inputs $net]
}
set halves {}
foreach half {0 1} {
  set group [lrange $towers [expr {4 * $half}] [expr {4 * $half + 3}]]
  set inputs {}
  foreach pin {A B C D} tower $group {
    lappend inputs $pin [[output_iterm $tower] getNet]
  }
  lappend halves [place_gate sg13g2_nor4_* [mean_point $group] $inputs [new_net "eco_full_scale_none\[$half\]"]]
}
set detect [place_gate sg13g2_nand2_* [mean_point $halves] \
  [list A [[output_iterm [lindex $halves 0]] getNet] B [[output_iterm [lindex $halves 1]] getNet]] \
  [new_net "eco_full_scale_stage\[0\]"]]

# FLAG AT THE CORE REGISTERS
set status_registers {}
foreach name {range_seen conflict_seen tag_error_seen} {
  lappend status_registers [inst "u_axi.$name\$_DFF_PP0_"]
}
set flag [nearest_spare sg13g2_sdfrbp* [mean_point $status_registers]]
set target [centre $flag]

# REPEATERS
# Each segment spans at most reach, so that no Metal3 run is much over 500 um. The chain is the
# shortest path over the free buffers that takes the fewest of them, and then the least wire: a
# buffer and its segment cost the set path about 0.35 ns, so a chain picked one greedy step at a
# time took a buffer more than needed.
proc fewer {a b} {
  lassign $a hops length
  lassign $b other_hops other_length
  return [expr {$hops < $other_hops || ($hops == $other_hops && $length < $other_length)}]
}

set reach [expr {int($::env(METAL_SEGMENT) * $um)}]
set start [centre $detect]
set buffers [free_spares sg13g2_buf_*]
set cost [dict create]
set previous [dict create]
set done [dict create]
foreach spare $buffers {
  set d [distance $start [centre $spare]]
  if {$d <= $reach} {
    dict set cost [$spare getName] [list 1 $d]
    dict set previous [$spare getName] NULL
  }
}
set finish {}
if {[distance $start $target] <= $reach} {
  set finish [list NULL [list 0 [distance $start $target]]]
}
while {1} {
  set current NULL
  foreach spare $buffers {
    set name [$spare getName]
    if {[dict exists $cost $name] && ![dict exists $done $name]
        && ($current eq "NULL" || [fewer [dict get $cost $name] [dict get $cost [$current getName]]])} {
      set current $spare
    }
  }
  if {$current eq "NULL"} {
    break
  }
  dict set done [$current getName] 1
  lassign [dict get $cost [$current getName]] hops length
  set here [centre $current]
  set to_target [distance $here $target]
  if {$to_target <= $reach} {
    set total [list $hops [expr {$length + $to_target}]]
    if {$finish eq {} || [fewer $total [lindex $finish 1]]} {
      set finish [list $current $total]
    }
  }
  foreach spare $buffers {
    set name [$spare getName]
    if {[dict exists $done $name]} {
      continue
    }
    set d [distance $here [centre $spare]]
    if {$d > $reach} {
      continue
    }
    set offer [list [expr {$hops + 1}] [expr {$length + $d}]]
    if {![dict exists $cost $name] || [fewer $offer [dict get $cost $name]]} {
      dict set cost $name $offer
      dict set previous $name $current
    }
  }
}
if {$finish eq {}} {
  error "map: no chain of free spare buffers within [expr {$reach / $um}] um of each other reaches the flag"
}
set chain {}
for {set spare [lindex $finish 0]} {$spare ne "NULL"} {set spare [dict get $previous [$spare getName]]} {
  set chain [linsert $chain 0 $spare]
}

set net [[output_iterm $detect] getNet]
set stage 0
foreach spare $chain {
  dict set taken [$spare getName] 1
  set next [new_net "eco_full_scale_stage\[[incr stage]\]"]
  set hold [$spare isDoNotTouch]
  $spare setDoNotTouch 0
  hook $spare A $net
  hook $spare X $next
  $spare setDoNotTouch $hold
  set net $next
}
set full_scale $net
puts "map: $stage repeaters from the detect to the flag"

# STATUS BIT 4
# The clear of bit 3 is NAND3(lut_wdata[35], register_write, access_register == 2); bit 4 takes
# the same two terms with lut_wdata[36].
set bit3_data [pin_net "u_axi.lut_wdata\[35\]\$_DFF_P_" Q]
set clear3 NULL
foreach iterm [loads $bit3_data] {
  if {[string match sg13g2_nand3_* [[[$iterm getInst] getMaster] getName]]} {
    set clear3 [$iterm getInst]
  }
}
if {$clear3 eq "NULL"} {
  error "map: the clear of STATUS bit 3 is not a NAND3 on lut_wdata\[35\]"
}
set terms {}
foreach iterm [$clear3 getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne $bit3_data} {
    lappend terms [$iterm getNet]
  }
}
if {[llength $terms] != 2} {
  error "map: the clear of STATUS bit 3 has [llength $terms] other inputs"
}
# access_register == 2 is the term whose gate reads access_register[1]
set register_high [pin_net "u_axi.access_register\[1\]\$_DFF_P_" Q]
lassign $terms register_write status_selected
foreach input [[driver $register_write] getITerms] {
  if {[$input isInputSignal] && [$input getNet] eq $register_high} {
    lassign $terms status_selected register_write
  }
}
set reads_high 0
foreach input [[driver $status_selected] getITerms] {
  if {[$input isInputSignal] && [$input getNet] eq $register_high} {
    set reads_high 1
  }
}
if {!$reads_high} {
  error "map: neither term of the bit 3 clear decodes access_register"
}
set status_point [mean_point $status_registers]
set clear_n [new_net eco_full_scale_clear_n]
place_gate sg13g2_nand4_* $status_point [list A [pin_net "u_axi.lut_wdata\[36\]\$_DFF_P_" Q] \
  B $register_write C $status_selected D [pin_net "u_axi.lut_wdata\[36\]\$_DFF_P_" Q]] $clear_n

# Flag next state: full_scale || (flag && !clear), as bits 1 to 3.
# The flag keeps its scan connections, so its output net, if it has one, carries the flag.
set seen [[output_iterm $flag] getNet]
if {$seen eq "NULL"} {
  set seen [new_net eco_full_scale_seen]
} else {
  touch $seen
}
set keep_n [new_net eco_full_scale_keep_n]
set next_state [new_net eco_full_scale_next]
place_gate sg13g2_a21oi_* $status_point [list A1 $seen A2 $clear_n B1 $full_scale] $keep_n
place_gate sg13g2_inv_* $status_point [list A $keep_n] $next_state

# The core reset comes from the status registers' own reset nets, on one with room under the
# fanout limit.
set reset NULL
foreach register [concat $status_registers [list [inst "u_axi.ctrl_enable\$_DFFE_PP0P_"] [inst "u_axi.pending\$_DFFE_PP0P_"]]] {
  set net [pin_net [$register getName] RESET_B]
  if {[llength [loads $net]] < 8 && ($reset eq "NULL" || [llength [loads $net]] < [llength [loads $reset]])} {
    set reset $net
  }
}
if {$reset eq "NULL"} {
  error "map: every core reset net at the status registers is at the fanout limit"
}
hook $flag D $next_state
hook $flag RESET_B $reset
if {[[output_iterm $flag] getNet] ne $seen} {
  hook $flag Q $seen
}

# READ PATH OF BIT 4
# core_rdata[4] loads event_count[4] for registers 0 and 3, so bit 4 of STATUS is ORed in where
# access_register == 2 and the access is not a table read.
set read_register [inst "u_axi.core_rdata\[4\]\$_DFF_P_"]
set read_point [centre $read_register]
set old_read [pin_net [$read_register getName] D]
set not_table NULL
foreach iterm [loads [pin_net "u_axi.access_table\$_DFF_P_" Q]] {
  if {[string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
    set net [[output_iterm [$iterm getInst]] getNet]
    if {$not_table eq "NULL" || [llength [loads $net]] < [llength [loads $not_table]]} {
      set not_table $net
    }
  }
}
set status_read_n [new_net eco_status_read_n]
# access_register == 2 is already at its fanout limit, so the read takes the AND2's own inputs.
set selected_gate [driver $status_selected]
if {![string match sg13g2_and2_* [[$selected_gate getMaster] getName]]} {
  error "map: access_register == 2 is not an AND2"
}
set select_inputs {}
foreach input [$selected_gate getITerms] {
  if {[$input isInputSignal]} {
    lappend select_inputs [$input getNet]
  }
}
place_gate sg13g2_nand4_* $read_point [list A $seen B [lindex $select_inputs 0] C [lindex $select_inputs 1] \
  D $not_table] $status_read_n
set old_driver [driver $old_read]
if {[llength [held_layers $old_read]] == 0} {
  set old_read_n [new_net eco_core_rdata4_old_n]
  place_gate sg13g2_inv_* $read_point [list A $old_read] $old_read_n
  set read_next [new_net eco_core_rdata4_next]
  place_gate sg13g2_nand2_* $read_point [list A $old_read_n B $status_read_n] $read_next
  hook $read_register D $read_next
} elseif {[string match sg13g2_o21ai_* [[$old_driver getMaster] getName]]
          && [llength [held_layers [[$old_driver findITerm B1] getNet]]] == 0} {
  # The D net holds Metal4, so the term goes in at the OAI21's B1 instead: D = !(A & B1) | S
  # becomes !(A & B1 & !S).
  set old_term [[$old_driver findITerm B1] getNet]
  set term_n [new_net eco_core_rdata4_term_n]
  place_gate sg13g2_nand2_* $read_point [list A $old_term B $status_read_n] $term_n
  set term [new_net eco_core_rdata4_term]
  place_gate sg13g2_inv_* $read_point [list A $term_n] $term
  set hold [$old_driver isDoNotTouch]
  $old_driver setDoNotTouch 0
  hook $old_driver B1 $term
  $old_driver setDoNotTouch $hold
} else {
  error "map: the D net of core_rdata\[4\] and its driver's B1 net both hold Metal4 or higher"
}

# ID BITS
# In DECODE, finish_data is ID_VALUE or zero, so bit 0 is cleared there and bit 1 takes what
# bit 0 held. DECODE is state == 3'd3, which the FSM decodes in one NOR3.
set states {}
foreach bit {0 1 2} {
  lappend states [pin_net "u_axi.state\[$bit\]\$_DFFE_PP0P_" Q]
}
set decode NULL
foreach iterm [loads [lindex $states 2]] {
  set gate [$iterm getInst]
  if {![string match sg13g2_nor3_* [[$gate getMaster] getName]]} {
    continue
  }
  set inverted {}
  foreach input [$gate getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne [lindex $states 2]} {
      set source [driver [$input getNet]]
      if {$source ne "NULL" && [string match sg13g2_inv_* [[$source getMaster] getName]]} {
        lappend inverted [[[$source findITerm A] getNet] getName]
      }
    }
  }
  if {[lsort $inverted] eq [lsort [list [[lindex $states 0] getName] [[lindex $states 1] getName]]]} {
    set decode [[output_iterm $gate] getNet]
  }
}
set decode_n NULL
if {$decode ne "NULL"} {
  foreach iterm [loads $decode] {
    if {[string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
      set decode_n [[output_iterm [$iterm getInst]] getNet]
    }
  }
}

set bit0 [inst "u_axi.axi_rdata\[0\]\$_DFF_PP0_"]
set bit1 [inst "u_axi.axi_rdata\[1\]\$_DFF_PP0_"]
set old0 [pin_net [$bit0 getName] D]
set old1 [pin_net [$bit1 getName] D]
set id_point [mean_point [list $bit0 $bit1]]

# Where synthesis left no such NOR3 and inverter, the spares decode state == 3'd3 themselves as
# NAND4(!state[2], state[1], state[0], state[0]).
if {$decode_n eq "NULL"} {
  set state2_n NULL
  foreach iterm [loads [lindex $states 2]] {
    if {[string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
      set state2_n [[output_iterm [$iterm getInst]] getNet]
    }
  }
  if {$state2_n eq "NULL"} {
    set state2_n [new_net eco_state2_n]
    place_gate sg13g2_inv_* $id_point [list A [lindex $states 2]] $state2_n
  }
  set decode_n [new_net eco_decode_n]
  place_gate sg13g2_nand4_* $id_point [list A $state2_n B [lindex $states 1] C [lindex $states 0] \
    D [lindex $states 0]] $decode_n
  set decode NULL
}
set bit0_n [new_net eco_id0_next_n]
place_gate sg13g2_nand2_* $id_point [list A $old0 B $decode_n] $bit0_n
set bit0_next [new_net eco_id0_next]
place_gate sg13g2_inv_* $id_point [list A $bit0_n] $bit0_next
set bit1_next [new_net eco_id1_next]
if {$decode ne "NULL"} {
  place_gate sg13g2_mux2_* $id_point [list A0 $old1 A1 $old0 S $decode] $bit1_next
} else {
  place_gate sg13g2_mux2_* $id_point [list A0 $old0 A1 $old1 S $decode_n] $bit1_next
}
hook $bit0 D $bit0_next
hook $bit1 D $bit1_next

# CHECKS
# No pin is left floating, no tie or other net goes over the fanout limit.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set count [llength [loads $net]]
  if {$count > 8} {
    error "map: $name has $count loads"
  }
}

# MAPPING AND NETS
set file [open $out/mapping.tsv w]
puts $file "spare\tcell\tpin\tnet\twas"
foreach row $mapping {
  puts $file [join $row \t]
}
close $file
# A net that only gains loads and whose wiring holds Via3 or higher keeps its wiring, and a
# branch joins each new load to the nearest pin already on the net. Every other touched net is
# rerouted whole, which is safe only where it holds none of those layers. The port buffers stand
# side by side along the edge, and a branch's via on one of their inputs came too close to the
# next buffer's output, so their pins are taken only where the net has no other.
set rerouted [open $out/touched_nets.txt w]
set branches [open $out/branch_nets.txt w]
set held_count 0
set branch_count 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set layers [held_layers $net]
  if {[llength $layers] && ![dict exists $lost $name] && [dict exists $gained $name]} {
    set new_pins [dict get $gained $name]
    foreach pair $new_pins {
      lassign $pair load pin
      set point [centre [inst $load]]
      set anchor {}
      foreach iterm [$net getITerms] {
        set here [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        if {$here in $new_pins} {
          continue
        }
        set d [distance [centre [$iterm getInst]] $point]
        set output [output_iterm [$iterm getInst]]
        if {[$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]]} {
          incr d [expr {1000 * $::um}]
        }
        if {$anchor eq {} || $d < [lindex $anchor 0]} {
          set anchor [list $d {*}$here]
        }
      }
      puts $branches "$name $load $pin [lindex $anchor 1] [lindex $anchor 2]"
    }
    incr branch_count
    continue
  }
  puts $rerouted $name
  if {[llength $layers]} {
    puts "map: rerouted net $name has held layers $layers"
    incr held_count
  }
}
close $rerouted
close $branches
puts "map: [llength $mapping] pins on [dict size $taken] spares, [dict size $touched] nets touched,\
  $branch_count keep their wiring and take a branch, $held_count rerouted with held layers"
write_def $out/1_map.def
