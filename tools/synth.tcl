lassign $argv top out sdc
set sources [lrange $argv 3 end]

set_thread_count $env(THREADS)

# LIBRARIES
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Without the LEF the estimate takes the library's wire load model, which doubles a block this size.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Clock gates come only from the RTL's wrapper. Scan flops are swapped in after the floorplan and
# delay cells belong to hold repair, so neither is mapped here.
set_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp
}

# REGISTERS
# Keep every register of the RTL under its own name and polarity, so that the sign-off
# comparison with the RTL pairs them; constant and equal registers would otherwise be merged.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

# RESULTS
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -digits 3 > $out/paths.txt

# CELL COUNT
# The size limit counts cells without buffers and ties, which layout adds and removes at will.
set total 0
set buffers 0
set ties 0
set macros 0
foreach cell [get_cells *] {
    incr total
    if {[get_property $cell is_macro]} {
        incr macros
    } elseif {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[string match sg13g2_tie* [get_property $cell ref_name]]} {
        incr ties
    }
}
set registers 0
foreach cell [all_registers -cells] {
    if {![get_property $cell is_macro]} {
        incr registers
    }
}
set report [open $out/counts.txt w]
puts $report "cells $total"
puts $report "logic_cells [expr {$total - $buffers - $ties}]"
puts $report "buffers $buffers"
puts $report "ties $ties"
puts $report "macros $macros"
puts $report "registers $registers"
close $report
