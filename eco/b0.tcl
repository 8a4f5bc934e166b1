# B0 constraints on A0's routed database, written where the ECO stage reads them

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_routed.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed.spef
}

# Constraints as the flow holds them after the tree (flow/post_cts.tcl), with B0's figures.
# scan_en stays free, so that hold repair also sees the shift paths into the scan flops and
# scan_en's own hold, which sign-off checks in shift mode; its setup is timed there, at the shift
# clock, and not at the functional one.
set ::clock_tree_built 1
set ::env(LANNER_SCAN_FREE) 1
source $::env(LANNER_ROOT)/constraints/b0_func.sdc
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]

puts "B0: A0's database with B0's constraints"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -violators > $::env(REPORTS_DIR)/7_0_b0_slew.rpt

write_sdc $::env(RESULTS_DIR)/6_0_routed.sdc
