# CLOCK
create_clock -name clk -period 8.70 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# Functional mode, for a queue whose registers sit behind clock gates.
if {[llength [get_ports -quiet test_enable]]} {
    set_case_analysis 0 [get_ports test_enable]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_dfrbp_1 -pin Q [all_inputs -no_clocks]
set_load 0.015 [all_outputs]

# CROSSBAR INPUTS
# The crossbar registers sit beside the queue: clock to output 0.45 ns and 0.15 ns of wire.
set_input_delay -max 0.60 -clock clk [get_ports {in_valid* in_row* in_event* in_value* rst_n}]
set_input_delay -min 0.0 -clock clk [get_ports {in_valid* in_row* in_event* in_value* rst_n}]

# DRAIN READ
# drain_read comes from the sequencer in the middle of the strip: clock to output 0.45 ns, the
# drain decision 0.60 ns and 2.5 mm of repeated wire to the farthest bank at 0.5 ns/mm.
set_input_delay -max 2.30 -clock clk [get_ports issue_block]
set_input_delay -min 0.0 -clock clk [get_ports issue_block]

# BANK READ PORT
# Row and event pass the read address select (0.30 ns) into the read address register
# (setup 0.20 ns), which binds before the SRAM's negative address setup. The valid passes the
# read enable OR (0.20 ns) to the SRAM enable setup (up to 0.50 ns). The value goes straight
# into the bank's read stage register.
set_output_delay -max 0.60 -clock clk [get_ports {issue_row* issue_event*}]
set_output_delay -max 0.80 -clock clk [get_ports issue_valid]
set_output_delay -max 0.30 -clock clk [get_ports issue_value*]

# SEQUENCER
# Credit returns cross 2.5 mm of wire into a register (1.45 ns). Pending slots also pass the
# OR of every unit's mask (0.60 ns).
set_output_delay -max 1.45 -clock clk [get_ports credit_return*]
set_output_delay -max 2.05 -clock clk [get_ports pending_slots*]

# BANK CLOCK GATE
# active passes the enable OR (0.30 ns) to the gate's latch (0.20 ns), whose clock leads the
# queue's flops by the tree below the gate (about 0.30 ns).
set_output_delay -max 0.80 -clock clk [get_ports active]

set_output_delay -min 0.0 -clock clk [all_outputs]
