# Timing ECO on the routed database: repair against extracted parasitics, legalize, new guides

source $::env(LANNER_FLOW)/eco_start.tcl

# Repair
# Slew, capacitance and fanout first: the long nets that miss setup also break the SDC's slew
# limit, and buffering them changes the paths that timing repair then sees. The slew aim lies
# under the limit, because every data net is routed again afterwards (run 021: 106 pins at 120
# to 130 ps at SS after a repair to the limit itself).
repair_design -max_utilization 70 -slew_margin $::env(LANNER_ECO_SLEW_MARGIN)
# Buffer removal and gate cloning move existing loads onto other nets, whose old routes the
# incremental global router then can't find (GRT-0703 on run 016's database).
repair_timing -setup -setup_margin $::env(LANNER_ECO_SETUP_MARGIN) -skip_last_gasp \
    -skip_buffer_removal -skip_gate_cloning \
    -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin $::env(LANNER_ECO_HOLD_MARGIN) -max_utilization 70

source $::env(LANNER_FLOW)/eco_place.tcl

orfs_write_db $::env(RESULTS_DIR)/6_0_edited.odb
