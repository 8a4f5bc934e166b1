# B0's route database made ready for the mend: the nets of the markers that the route held are
# routed again too
#
# B0's held route ended with 402 markers, 392 of them between a net that it routed and one
# that it held, most on M2 in the overflow strip (run 026): wires held over the edit's new and
# moved cells leave the routed net no room. So the held net of each marker loses its wire
# here, and the mend's route takes it with the routed one. A marker net without guides (a held
# net, or a clock net that a route of every data net kept) gets guides over its wire's extent,
# on the layers that the wire uses. flow/eco_mend.tcl widens a net's guides to one layer above
# its highest, so a marker net with guides on the top routing layer loses those: the widened
# guides then reach that layer and not the one above it, which the router refuses (DRT-0155 in
# run 026). The database is written back in place.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_route_full.odb 6_0_routed.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set text ""
foreach name {7_eco_drc.rpt 7_eco_check.rpt} {
    if {[file exists $::env(REPORTS_DIR)/$name]} {
        set stream [open $::env(REPORTS_DIR)/$name]
        append text [read $stream] \n
        close $stream
    }
}
set names [lsort -unique [lmap {-> name} [regexp -all -inline {net:(\S+)} $text] {set name}]]
set routed [dict create]
if {[file exists $::env(RESULTS_DIR)/7_eco_routed_nets.txt]} {
    set stream [open $::env(RESULTS_DIR)/7_eco_routed_nets.txt]
    foreach name [split [string trim [read $stream]] \n] {
        dict set routed $name 1
    }
    close $stream
}

set guided 0
set released 0
set trimmed 0
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "b0: net $name of a marker is not in the database"
    }
    if {[$net isSpecial]} continue
    set held [expr {[dict size $routed] > 0 && ![dict exists $routed $name]}]
    set top_guides [lmap guide [$net getGuides] {
        expr {[[$guide getLayer] getRoutingLevel] >= $top_level ? $guide : [continue]}
    }]
    if {[llength $top_guides] > 0 && [llength $top_guides] < [llength [$net getGuides]]} {
        foreach guide $top_guides {
            odb::dbGuide_destroy $guide
        }
        incr trimmed
    }
    if {[llength [$net getGuides]] > 0} {
        if {$held && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr released
        }
        continue
    }
    if {[$net getWire] eq "NULL"} {
        error "b0: $name has neither a wire nor a guide"
    }
    set low 99
    set high 0
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set levels [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
            } else {
                set levels [list [[$shape getTechLayer] getRoutingLevel]]
            }
            foreach level $levels {
                set low [expr {min($low, $level)}]
                set high [expr {max($high, $level)}]
            }
            set x0 [expr {min($x0, [$shape xMin])}]
            set y0 [expr {min($y0, [$shape yMin])}]
            set x1 [expr {max($x1, [$shape xMax])}]
            set y1 [expr {max($y1, [$shape yMax])}]
        }
    }
    set box [odb::Rect]
    $box init [expr {int($x0)}] [expr {int($y0)}] [expr {int($x1)}] [expr {int($y1)}]
    for {set level [expr {max(1, $low)}]} {$level <= $high} {incr level} {
        odb::dbGuide_create $net [$tech findRoutingLayer $level] \
            [$tech findRoutingLayer [expr {min($level + 1, $high)}]] $box 0
    }
    incr guided
    puts "b0: guides for $name on levels $low to $high"
    if {$held} {
        odb::dbWire_destroy [$net getWire]
        incr released
    }
}
puts "b0: marker nets given guides $guided, held nets to route again $released, top-layer guides removed from $trimmed"
orfs_write_db $::env(RESULTS_DIR)/6_1_route_full.odb
