# Lanner-PIFO, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock, 900 MHz
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# Scan enable
# Functional mode holds scan_en low. The implementation flow sets LANNER_SCAN_FREE to leave it
# free, so that placement and hold repair also see the shift paths through the scan muxes.
if {![info exists ::env(LANNER_SCAN_FREE)] || !$::env(LANNER_SCAN_FREE)} {
    set_case_analysis 0 [get_ports scan_en]
}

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

# Buffer manager: descriptors and configuration
set_input_delay {*}$outside -max 445 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$outside -max 555 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Egress pipe: credit, flow control and the dequeued words
set_input_delay {*}$outside -max 500 [get_ports {credit out_ready}]
set_input_delay {*}$outside -min 0 [get_ports {credit out_ready}]
set_output_delay {*}$outside -max 555 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_data[*]}]

# Reset and scan ports, half the period on each side
set_input_delay {*}$outside -max 555 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 555 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
