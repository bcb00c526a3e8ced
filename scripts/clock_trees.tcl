source flow/setup.tcl
source flow/checks.tcl
source flow/timing.tcl

# LIMITS
set handshake_apart_max 0.100       ;# mean insertion delays of both trees at the handshakes, slow corner
set macro_share 0.03                ;# SRAM clock pins, of the clock period
set macro_least 0.500               ;# SRAM clock pins, ns from the register mean at the least

if {[info exists ::env(CLOCK_TREES_LIMITS)] && $::env(CLOCK_TREES_LIMITS) ne ""} {
  source $::env(CLOCK_TREES_LIMITS)
}

open_clocked_stage 9_final
read_extracted_corners $build/splitter_final.spef
set misses 0

proc result {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::misses
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc span {values} {
  return [format "%.3f to %.3f ns" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Late arrivals at the slow corner and early ones at the fast corner, less the clock's own arrival
# at its pin, so that the source latency window of axi_aclk is left out.
set corners {slow arrival_max_rise fast arrival_min_rise}

proc insertion {pin clock property} {
  return [expr {[get_property $pin $property] - [get_property [get_ports $clock] $property]}]
}

proc clock_pin {instance} {
  return [get_pins -of_objects [get_cells $instance] -filter is_clock]
}

# SINKS
set port_registers [port_registers]
set sram_pins {}
foreach inst [macro_instances] {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter is_clock] {
    if {[llength [get_property $pin clocks]] > 0} {
      lappend sram_pins $pin
    }
  }
}

# HANDSHAKE REGISTERS
# Every register at either end of a path between the two clocks, on its own clock's side.
set handshake {clk {} axi_aclk {}}
foreach {from to} {clk axi_aclk axi_aclk clk} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -scenes func_slow \
    -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
  foreach path $paths {
    set start [get_full_name [get_property [get_property $path startpoint] instance]]
    set end [get_full_name [get_property [get_property $path endpoint] instance]]
    if {$start eq "" || $end eq ""} {
      continue
    }
    dict lappend handshake $from $start
    dict lappend handshake $to $end
    lappend handshake_pairs [list $from $start $to $end]
  }
}
foreach clock {clk axi_aclk} {
  dict set handshake $clock [lsort -unique [dict get $handshake $clock]]
}

# PORT REGISTERS AND SRAM CLOCK PINS
foreach clock {clk axi_aclk} {
  set period [get_property [get_clocks $clock] period]
  foreach {corner property} $corners {
    set all {}
    set at_ports {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set delay [insertion $pin $clock $property]
      lappend all $delay
      if {[get_full_name [get_property $pin instance]] in $port_registers} {
        lappend at_ports $delay
      }
    }
    set center [mean $all]
    puts [format "clock_trees: %s %s, %d registers %s, mean %.3f ns, skew %.3f ns" $clock $corner \
      [llength $all] [span $all] $center [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    if {[llength $at_ports]} {
      puts [format "clock_trees: %s %s, %d port registers %s, %+.3f to %+.3f ns from the mean" $clock $corner \
        [llength $at_ports] [span $at_ports] \
        [expr {[tcl::mathfunc::min {*}$at_ports] - $center}] [expr {[tcl::mathfunc::max {*}$at_ports] - $center}]]
    }

    set macros {}
    set worst 0.0
    set worst_pin ""
    foreach pin $sram_pins {
      if {$clock ni [get_full_name [get_property $pin clocks]]} {
        continue
      }
      set delay [insertion $pin $clock $property]
      lappend macros $delay
      if {abs($delay - $center) >= abs($worst)} {
        set worst [expr {$delay - $center}]
        set worst_pin [get_full_name $pin]
      }
    }
    if {[llength $macros]} {
      set bar [expr {max($macro_share * $period, $macro_least)}]
      result [expr {abs($worst) <= $bar}] [format \
        "%s %s SRAM clock pins: %d at %s, skew %.3f ns, worst %+.3f ns from the register mean at %s (limit %.3f)" \
        $clock $corner [llength $macros] [span $macros] \
        [expr {[tcl::mathfunc::max {*}$macros] - [tcl::mathfunc::min {*}$macros]}] $worst $worst_pin $bar]
    }
  }
}

# HANDSHAKES
# Both trees must reach the handshake registers at the same mean insertion delay. The worst
# difference across a single handshake path is given too, since the timer already counts it.
if {[llength [dict get $handshake clk]] == 0 || [llength [dict get $handshake axi_aclk]] == 0} {
  result 0 "no path found between clk and axi_aclk"
}
foreach {corner property} $corners {
  set means {}
  foreach clock {clk axi_aclk} {
    set delays [lmap instance [dict get $handshake $clock] {insertion [clock_pin $instance] $clock $property}]
    dict set means $clock [mean $delays]
    puts [format "clock_trees: %s %s, %d handshake registers %s, mean %.3f ns" $clock $corner \
      [llength $delays] [span $delays] [mean $delays]]
  }
  set worst 0.0
  foreach pair $handshake_pairs {
    lassign $pair from start to end
    set apart [expr {[insertion [clock_pin $end] $to $property] - [insertion [clock_pin $start] $from $property]}]
    if {abs($apart) > abs($worst)} {
      set worst $apart
      set worst_pair "$start to $end"
    }
  }
  puts [format "clock_trees: %s, widest handshake path %+.3f ns (capture less launch), %s" $corner $worst $worst_pair]
  set apart [expr {[dict get $means axi_aclk] - [dict get $means clk]}]
  if {$corner eq "slow"} {
    result [expr {abs($apart) <= $handshake_apart_max}] [format \
      "handshake registers at the slow corner: axi_aclk %+.3f ns from clk (limit %.3f)" $apart $handshake_apart_max]
  } else {
    puts [format "clock_trees: handshake registers at the fast corner: axi_aclk %+.3f ns from clk" $apart]
  }
}

if {$misses > 0} {
  puts "clock_trees: FAIL $misses"
  exit 1
}
puts "clock_trees: PASS"
