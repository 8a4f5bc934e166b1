# Lanner-PIFO B0, scan shift mode (ps, fF)

# A0's constraints
source [file join [file dirname [info script]] shift.sdc]

# Aging guidance of B0: hold uncertainty, and the clock nets' 90 ps on every net
set_clock_uncertainty -hold 10 [get_clocks clk]
set_max_transition 90 [current_design]
