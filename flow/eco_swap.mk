# Setup swaps after the ECO's route (flow/eco_swap.tcl), beside the slew swaps' limit and aim
# in flow/eco.mk: the aim over zero at SS in ps and the number of passes. A swap may not leave
# a path under the hold aim in ps at FF or SS.
export LANNER_SWAP_SETUP_MARGIN = 5
export LANNER_SWAP_SETUP_PASSES = 10
export LANNER_SWAP_HOLD_MARGIN  = 2
# Passes of stronger drivers in place after the slew swaps (flow/eco_upsize.tcl)
export LANNER_SWAP_UPSIZE_PASSES = 3
