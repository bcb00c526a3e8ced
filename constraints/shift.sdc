# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name axi_aclk -period 40.0 [get_ports axi_aclk]

# The clock unit's window on axi_aclk stays in shift, where hold matters most.
set_clock_latency -source -early -0.2 [get_clocks axi_aclk]
set_clock_latency -source -late 0.7 [get_clocks axi_aclk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Scan shift: every clock gate is open and the flops take their scan inputs.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: the reset pins drive the flops directly, past the synchronizers.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk axi_aclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE PORTS
set core [at_mean_arrival clk]
set core_inputs [get_ports {rst_n tc*_data* tc*_valid}]
set core_outputs [get_ports {tc*_ready ts_*}]
set_input_delay {*}$core -max 16.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 16.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# AXI4-LITE
set axi [at_mean_arrival axi_aclk]
set axi_inputs [get_ports {axi_aresetn axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]
set_input_delay {*}$axi -max 16.0 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 16.0 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# SCAN AND TEST
# A chain keeps to one clock, and either clock may own a chain, so the scan ports are timed
# against both.
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core -max 16.0 $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_input_delay {*}$axi -max 16.0 $scan_inputs -add_delay
set_input_delay {*}$axi -min 0.0 $scan_inputs -add_delay
set_output_delay {*}$core -max 16.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
set_output_delay {*}$axi -max 16.0 [get_ports scan_out*] -add_delay
set_output_delay {*}$axi -min 0.0 [get_ports scan_out*] -add_delay
