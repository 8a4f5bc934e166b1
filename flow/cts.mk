# Clock tree

export PRE_CTS_TCL  = $(LANNER_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(LANNER_FLOW)/post_cts.tcl

# The platform estimates clock wires at 51 ohm/um, about M2's value. The tree is routed on M4
# and above, and pre_cts.tcl estimates it with M5's resistance.
export MIN_CLK_ROUTING_LAYER = M4
export CTS_BUF_LIST          = BUFx12_ASAP7_75t_L
# Buffers at most 30 um apart along the tree, so the long leaves of the gated overflow branches
# are driven in steps rather than by one buffer across the middle band (run 014)
export CTS_BUF_DISTANCE      = 30

# Timing repair waits for post_cts.tcl, which reads the SDC again once the tree is built,
# so that the port budgets count from the registers' mean clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export LANNER_FUNC_SDC        = $(LANNER_ROOT)/constraints/func.sdc

# Hold is repaired with 15 ps to spare at both corners. The fast corner's hold in the flow has
# read a few picoseconds better than sign-off's extraction, and the SRAM inputs want more.
export HOLD_SLACK_MARGIN = 15
