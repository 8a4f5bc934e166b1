# Routed database opened for an ECO: fill removed, extracted parasitics read, cells and nets recorded

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Fill cells go first: removing them after the estimate leaves the estimator with edits it
# has not seen, and the repair then stops (EST-0104).
remove_fillers

# Cells and nets before the edits
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

set eco_cells {}
foreach inst [$block getInsts] {
    dict set eco_cells [$inst getName] \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set eco_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set eco_nets [$net getName] [net_pins $net]
}

# Incremental global routing
# Every net keeps its guides. The router marks the nets that the edits touch and routes only
# those when the increment ends.
source $::env(FASTROUTE_TCL)
source $::env(LANNER_FLOW)/pre_global_route.tcl
global_route -start_incremental

# Constant nets go before the estimate, which accepts no edits that it has not seen
# (EST-0104).
source $::env(LANNER_FLOW)/eco_constants.tcl

# Parasitics
# Nets that the edits change are estimated from placement. Every other net keeps its extracted
# values, which are read after the estimate so that they replace it.
estimate_parasitics -placement
read_spef -corner slow $::env(LANNER_ECO_SPEF_SLOW)
read_spef -corner fast $::env(LANNER_ECO_SPEF_FAST)

# Port budgets
# The flow's SDC was written after the tree, where at_mean_arrival chose a reference register
# for the registers' mean clock arrival on placement parasitics. Routing moves the arrivals, and
# sign-off chooses again on the routed database (run 036: the flow read hold at +1.79 ps where
# sign-off found -38.32 ps on a port path). With LANNER_ECO_SDC the SDC named there is read again
# here on the extracted wires, as flow/post_cts.tcl reads it after the tree, and written back as
# the round's 6_0_routed.sdc, which its route and swaps then read.
if {[info exists ::env(LANNER_ECO_SDC)] && $::env(LANNER_ECO_SDC) ne ""} {
    set ::clock_tree_built 1
    set ::env(LANNER_SCAN_FREE) 1
    unset_case_analysis [get_ports scan_en]
    source $::env(LANNER_ECO_SDC)
    set_false_path -setup -from [get_ports scan_en]
    set_propagated_clock [all_clocks]
    write_sdc $::env(RESULTS_DIR)/6_0_routed.sdc
    puts "eco: constraints read again from $::env(LANNER_ECO_SDC)"
}
puts "eco: before the repair"
report_worst_slack -max
report_worst_slack -min
report_tns
