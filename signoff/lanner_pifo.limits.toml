# Lanner-PIFO sign-off limits, from the specification

kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Each 128x64 SRAM is taken at 2 mW for the static IR-drop analysis
macro_mw.fakeregfile_128x64 = 2.0

[timing]
# Data nets; the SDC also sets 90 ps on clock nets
max_slew_ns = 0.120

# Core clock, 900 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.005, 0.033]

# Scan shift clock, 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.033]

# Descriptor and configuration input, from the adjacent buffer manager
[[timing.port]]
name = ["in_valid", "in_data*"]
modes = ["func"]
input_ns = [0.0, 0.445]

# Egress credit and output flow control, from the egress pipe
[[timing.port]]
name = ["credit", "out_ready"]
modes = ["func"]
input_ns = [0.0, 0.500]

# Every output, the egress pipe's being the distant one
[[timing.port]]
name = ["out_valid", "out_data*", "in_ready"]
modes = ["func"]
output_ns = [0.0, 0.555]

# Reset and scan ports in functional mode: half the period on each side
[[timing.port]]
name = ["rst_n", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.555]

# Scan shift at 100 MHz: 40% of the period on each side of the block
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads at every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_insert_rate_pct"
min = 100

[[goal]]
figure = "bench_dequeue_rate_pct"
min = 100

[[goal]]
figure = "bench_single_flow_rate_pct"
min = 50

[[goal]]
figure = "bench_eligible_latency_cycles"
max = 7

# Die outline, fixed at RTL freeze from 48% starting utilization near 2:1 (228.96 x 118.80 um)
[[goal]]
figure = "die_area_um2"
max = 27201
