# End of an ECO's route: fill, the routed database, and the flow's extraction of its wiring
# (flow/eco_route_held.tcl; flow/eco_route.tcl holds the same lines)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written before extract_parasitics, which drops the router's patches for
# minimum area. Run 021 lost them so, and sign-off then found 25,017 minimum-area and 8,090
# corner-spacing markers on a route that the router had closed with none.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_routed.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Figures
# The flow's own extraction of the new wiring, as in the final report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_fill.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_1_fill.spef
}
puts "eco: after the repair, extracted again"
report_worst_slack -max
report_worst_slack -min
report_tns
