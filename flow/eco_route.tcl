# Detailed routing of the timing ECO, and its figures

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_edited.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Wires to route again
# With LANNER_ECO_REROUTE=changed or edited only the edited nets lack wires, and the router's first
# iterations route just those around the kept wires. On run 016 that left thousands of markers
# in the dense overflow strip and twice stopped on DRT-1231, so A0 routes every signal net
# again (all), on the kept guides, as the flow's own routing stage did. B0 keeps the clock
# nets' wires (data), so that its clock tree stays as A0 built it.
# In the incremental mode the router stopped with DRT-1231 at the scan-enable pin of an
# untouched flop three times in four starts on this design, so the scan-enable nets lose their
# wires there too. That mode then left 526 markers after 30 iterations, most on those long nets
# and beside clock wires (run 022), so a small second round routes only the nets that the edit
# left without wires (edited), and the restarts below take care of DRT-1231.
proc scan_enable_net {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SE"} {
            return 1
        }
    }
    return 0
}

set unwired 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        incr unwired
    } elseif {$::env(LANNER_ECO_REROUTE) eq "all"
              || ($::env(LANNER_ECO_REROUTE) eq "data" && [$net getSigType] ne "CLOCK")
              || ($::env(LANNER_ECO_REROUTE) eq "changed" && [scan_enable_net $net])} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
puts "eco: signal nets to route $unwired ($::env(LANNER_ECO_REROUTE))"

# Detailed routing
# A new cell next to an untouched one can take that cell's last pin access, and the router
# then stops with DRT-1231 on a net that kept its wire. That net loses its wire too, keeps its
# guide, and the router starts again.
set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1 \
    -droute_end_iter $::env(LANNER_ECO_ROUTE_END_ITER)]
set restarts 0
while {[catch {tee -variable route_log [list detailed_route {*}$route_args]} route_error]} {
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} {
        error $route_error
    }
    if {[incr restarts] > $::env(LANNER_ECO_ROUTE_RESTARTS)} {
        error "eco: DRT-1231 on $pin after $restarts restarts of detailed routing"
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
        error "eco: DRT-1231 on $pin, which is not the pin of a wired net"
    }
    set net [$iterm getNet]
    odb::dbWire_destroy [$net getWire]
    incr unwired
    puts "eco: signal nets to route $unwired ([$net getName] added for $pin)"
}
unset route_log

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
