source flow/setup.tcl
source flow/checks.tcl
source flow/timing.tcl

use_routed_views

open_clocked_stage 9_final
read_extracted_corners $build/splitter_final.spef
set block [ord::get_db_block]

# LIMITS
# The slew limit is Liberty's default max_transition, which sign-off holds every pin to. A leaf's
# span is the half-perimeter of the box around the cells that it drives, which the flow clusters
# within scan_leaf_span and legalization can stretch a little. Where legalization puts the leaf's
# buffer itself further away, its slew shows it.
set slew_most 2.5074
set span_most 150.0
if {[info exists ::env(SCAN_SLEW_MOST)]} {
  set slew_most $::env(SCAN_SLEW_MOST)
}
if {[info exists ::env(SCAN_SPAN_MOST)]} {
  set span_most $::env(SCAN_SPAN_MOST)
}
set misses 0

# LEAF SPANS
set dbu [$block getDbUnitsPerMicron]
set leaves 0
set widest 0.0
set widest_leaf ""
foreach inst [$block getInsts] {
  if {![string match scan_enable_buffer_0_* [$inst getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                         [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {$span > $widest} {
    set widest $span
    set widest_leaf [$inst getName]
  }
  incr leaves
}
set verdict [expr {$leaves > 0 && $widest <= $span_most ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
  incr misses
}
puts [format "%s %d scan enable leaves span at most %.1f um (%s), limit %.1f um" $verdict $leaves $widest \
  $widest_leaf $span_most]

# SHIFT MODE
# scan_en is held at 1 in shift mode, so its slews show only with the case analysis lifted. The
# slow corner gives the larger slew of the mode's two.
set_mode shift
unset_case_analysis [get_ports {scan_en test_mode}]

# Each net of the tree is read at its loads, and a leaf is a first-level buffer's net.
set worst [dict create]
set worst_pin [dict create]
foreach net [concat [list [[$block findBTerm scan_en] getNet]] [$block getNets]] {
  set name [$net getName]
  if {[regexp {^scan_enable_(\d+)_\d+$} $name -> level]} {
    set class [expr {$level == 0 ? "leaf" : "level $level"}]
  } elseif {$name eq "scan_en"} {
    set class port
  } else {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $pin_name] slew_max]
    if {![dict exists $worst $class] || $slew > [dict get $worst $class]} {
      dict set worst $class $slew
      dict set worst_pin $class $pin_name
    }
  }
}
set_case_analysis 1 [get_ports {scan_en test_mode}]

if {![dict exists $worst leaf]} {
  puts "FAIL no scan enable leaf found"
  exit 1
}
foreach class [lsort [dict keys $worst]] {
  set slew [dict get $worst $class]
  set verdict [expr {$slew <= $slew_most ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr misses
  }
  puts [format "%s scan enable %s: worst slew %.3f ns at %s, limit %.3f ns" $verdict $class $slew \
    [dict get $worst_pin $class] $slew_most]
}
if {$misses > 0} {
  exit 1
}
