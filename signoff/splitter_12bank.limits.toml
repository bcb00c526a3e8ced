kind = "block"
kit = "ihp-sg13g2"
cells = 93000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.70

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["axi_aclk"]
modes = ["func"]
period_ns = 17.40
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["clk", "axi_aclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["tc*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["ts_*"]
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
optional = true

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 15

[[goal]]
figure = "bench_event_interval"
max = 60

[[goal]]
figure = "bench_latency"
max = 44

# Outline fixed at the first synthesis of 12 banks: rev A's length at 48% starting utilization of
# the synthesized netlist with its sixteen SRAMs (about 4,964.64 x 1,445 um).
[[goal]]
figure = "die_area_um2"
max = 7500000

[[goal]]
figure = "power_mw"
max = 32.0
