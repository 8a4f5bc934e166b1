# Mend of a second ECO round's route (A0's and B0's): every signal net in a marker loses its
# wire, and flow/eco_route_fixed.tcl routes it again on its own guides with every other wire held
#
# flow/eco_mend.tcl routes again only the nets that the held route routed, in guides widened to
# a box around each net, with keep-outs around the held shapes of the marker: the held route of
# flow/eco_route_held.tcl kept no guide of a held net, and its router did not see every rule
# against held wires. flow/eco_route_fixed.tcl keeps every net's guides and holds wires by their wire
# type, so that the router checks every rule against them but cannot move them. A marker between
# a routed net and a held wire that the routed net cannot avoid, such as a held wire over a
# moved cell's pin, is then mended only if the held net is routed again too. So here both go, on
# the guides that they have.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_route_full.odb 6_0_routed.sdc
set block [ord::get_db_block]

# Markers of the route, and of flow/eco_route_check.tcl after it
set text ""
foreach name {7_eco_drc.rpt 7_eco_check.rpt} {
    set report $::env(REPORTS_DIR)/$name
    if {![file exists $report]} {
        if {$name eq "7_eco_drc.rpt"} {
            error "eco: no marker report $report"
        }
        continue
    }
    set stream [open $report]
    append text [read $stream] \n
    close $stream
}
set markers 0
set nets [dict create]
foreach {-> sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
    incr markers
    foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: net $name of a marker is not in the database"
        }
        if {![$net isSpecial]} {
            dict set nets $name $net
        }
    }
}
if {$markers != [regexp -all {violation type:} $text]} {
    error "eco: the marker reports were not read in full"
}
if {$markers > 0 && [dict size $nets] == 0} {
    error "eco: the markers name no signal net to route again"
}

# Wires over the cells at a marker
# The route's markers were shorts between a moved or new cell's pin access and a held wire
# over that cell on M2 (run 031): the router reads a held net as fixed and does not report it
# there. So every signal net with a wire on M1 to M3 over a cell that touches a marker is routed
# again too, and the cells' pins are then reached among wires that the router sees.
set cells {}
foreach {-> x0 y0 x1 y1} [regexp -all -inline \
        {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
    set box [odb::Rect]
    $box init [expr {round($x0 * 1000)}] [expr {round($y0 * 1000)}] \
        [expr {round($x1 * 1000)}] [expr {round($y1 * 1000)}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set bbox [$inst getBBox]
        if {[$bbox xMax] >= [$box xMin] && [$bbox xMin] <= [$box xMax]
            && [$bbox yMax] >= [$box yMin] && [$bbox yMin] <= [$box yMax]
            && [lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
    }
}
source $::env(LANNER_FLOW)/eco_wires_over.tcl
set over 0
foreach {name cell} [wires_over_cells $block $cells $nets] {
    dict set nets $name [$block findNet $name]
    incr over
    puts "eco: $name has a wire over $cell"
}
puts "eco: cells at the markers [llength $cells], nets with a wire over them [expr {$over}]"
dict for {name net} $nets {
    if {[llength [$net getGuides]] == 0} {
        error "eco: $name has no guide"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco: $name loses its wire ([$net getSigType])"
}
puts "eco: markers $markers, signal nets in them routed again [dict size $nets]"

# Fill goes, as after the edit step, and flow/eco_route_fixed.tcl places it again.
remove_fillers
orfs_write_db $::env(RESULTS_DIR)/6_0_mended.odb
