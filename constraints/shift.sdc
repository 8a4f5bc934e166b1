# Lanner-PIFO, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Scan shift clock, 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# Scan enable
# scan_en is not held here: it is timed as an input at the shift clock like every other port,
# so the switch between shift and capture has setup and hold checks at every SE pin and clock
# gate. The paths into both inputs of every scan flop are timed.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has only a typical view, so its arcs get 10% on each side: its delays 0.90 early and
# 1.10 late, and its setup and hold checks 1.10 each (OpenSTA scales a hold check by the early
# factor and a setup check by the late one).
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Transition limits
set_max_transition 120 [current_design]
set_max_transition 90 -clock_path [get_clocks clk]

set outside [at_mean_arrival clk]

# Every port, 40% of the shift period outside the block
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
