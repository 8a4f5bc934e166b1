# Guides for every net of A0's final database, before B0's edit
#
# The edit's incremental global route starts from each net's guides and routes only the nets
# that the edit touches. A0's second ECO round routes among held wires and leaves the held nets
# without guides, so on its database B0's edit left nets with neither a wire nor a guide, and a
# route of every data net then wired only the 8,510 nets that had new guides (run 026). A
# global route of the whole design gives every net guides again. Wires are not touched.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set block [ord::get_db_block]

# The global router passes over nets that have wires (0 nets routed in a first trial), so the
# wires are detached for it and attached again after.
set detached {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set wire [$net getWire]
    lappend detached $net $wire [list [$wire length] [$wire count]]
    $wire detach
}
set wired_before [expr {[llength $detached] / 3}]

source $::env(FASTROUTE_TCL)
source $::env(LANNER_FLOW)/pre_global_route.tcl
global_route -congestion_iterations 30 -allow_congestion -verbose

foreach {net wire size} $detached {
    $wire attach $net
    if {[list [$wire length] [$wire count]] ne $size} {
        error "b0: the wire of [$net getName] changed ($size to [$wire length] [$wire count])"
    }
}

# Every signal net with more than one pin must now have guides, and every wire must be kept.
set unguided {}
set wired 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr wired
    }
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
    }
}
if {$unguided ne {}} {
    error "b0: [llength $unguided] nets without guides: [lrange $unguided 0 9]"
}
if {$wired != $wired_before} {
    error "b0: wired nets $wired_before before the global route, $wired after"
}
puts "b0: every net has guides, $wired wires kept"
orfs_write_db $::env(RESULTS_DIR)/6_0_routed.odb
