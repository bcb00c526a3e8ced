# CLOCKS
create_clock -name clk -period 8.70 [get_ports clk]
create_clock -name axi_aclk -period 17.40 [get_ports axi_aclk]

# axi_aclk is clk divided by two in the chip's clock unit and reaches its pin from 0.2 ns before
# to 0.7 ns after clk. Both ends of the window are kept so that hold between the domains holds
# for any divider delay inside it.
set_clock_latency -source -early -0.2 [get_clocks axi_aclk]
set_clock_latency -source -late 0.7 [get_clocks axi_aclk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode: the clock gates follow their enables, not the scan enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the resets pass through their synchronizers, not around them.
set_case_analysis 0 [get_ports test_mode]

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

# TRIGGER-CELL LANES
set core [at_mean_arrival clk]
set lane_inputs [get_ports {tc*_data* tc*_valid}]
set_input_delay {*}$core -max 4.35 $lane_inputs
set_input_delay {*}$core -min 0.0 $lane_inputs
set_output_delay {*}$core -max 3.5 [get_ports tc*_ready]
set_output_delay {*}$core -min 0.0 [get_ports tc*_ready]

# TOWER SUMS
set_output_delay {*}$core -max 4.35 [get_ports ts_*]
set_output_delay {*}$core -min 0.0 [get_ports ts_*]

# AXI4-LITE
set axi [at_mean_arrival axi_aclk]
set axi_inputs [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]
set_input_delay {*}$axi -max 7.8 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 7.8 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# SCAN AND TEST
set_input_delay {*}$core -max 3.5 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in* scan_en test_mode}]
# The first chain holds the axi_aclk flops, since chains are given to the clocks in name order,
# so its output is a port of the divided clock and takes the AXI4-Lite budget.
set clk_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max 3.5 $clk_scan_outputs
set_output_delay {*}$core -min 0.0 $clk_scan_outputs
set_output_delay {*}$axi -max 7.8 [get_ports scan_out[0]]
set_output_delay {*}$axi -min 0.0 [get_ports scan_out[0]]

# RESETS
# rst_n and axi_aresetn are asynchronous at the pins and reach only the first stage of their
# two-stage synchronizers, so they get a delay bound instead of a clocked check.
set_max_delay 8.70 -ignore_clock_latency -from [get_ports {rst_n axi_aresetn}]
# The synchronizer's first stage may go metastable whenever the pin moves, so it has no hold check.
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
