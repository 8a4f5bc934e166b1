# Detailed routing of an ECO's changed nets, with the wires away from them held as they are
#
# The edit step leaves the nets that it changed without wires and every other net with its
# routed wire. The router's own incremental mode reroutes around kept wires and moves them too:
# on this design it stalled at about 500 markers (run 022). Here each wired signal net away
# from the nets to route becomes special for the route, with its shapes copied as special
# wires, which the router treats as fixed, and its own wire detached; the router then routes
# the nets without wires among the few wired nets left near them. After the route the copies
# go, each held net is a signal net again, and its own wire is attached again, so no held wire
# changes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_edited.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Nets to route and the wires around them
# The router checks a corner of a special wire against nothing: sign-off found two corner
# spacing faults on M3 and M5 between a routed net and held wires where the router had none
# (run 023). Every wired net with a shape within near_um of the guides of a net to route is
# therefore routed as a signal net, keeping its wire, so that the router checks it and may move
# it. Guides and shapes meet in squares of 2 um.
set near_um 1.0
set dbu [$block getDbUnitsPerMicron]
set margin [expr {int($near_um * $dbu)}]
set square [expr {2 * $dbu}]
set near_squares [dict create]
set to_route {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    lappend to_route [$net getName]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        for {set x [expr {([$box xMin] - $margin) / $square}]} \
            {$x <= ([$box xMax] + $margin) / $square} {incr x} {
            for {set y [expr {([$box yMin] - $margin) / $square}]} \
                {$y <= ([$box yMax] + $margin) / $square} {incr y} {
                dict set near_squares $x,$y 1
            }
        }
    }
}

# Held wires
# A held net's guides go too: the router reads the guides of special nets and stops on them
# (DRT-0218), and the final database needs none.
set held {}
set near {}
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set entries {}
    set is_near 0
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            for {set x [expr {[$shape xMin] / $square}]} {$x <= [$shape xMax] / $square} {incr x} {
                for {set y [expr {[$shape yMin] / $square}]} {$y <= [$shape yMax] / $square} {incr y} {
                    if {[dict exists $near_squares $x,$y]} {
                        set is_near 1
                    }
                }
            }
            if {$is_near} break
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    error "eco: a block via on [$net getName] is not held"
                }
                lappend entries [concat [list $via] [$shape getViaXY]]
            } else {
                lappend entries [list [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
        if {$is_near} break
    }
    if {$is_near} {
        lappend near $net [list [$wire length] [$wire count]]
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach entry $entries {
        odb::dbSBox_create $swire {*}$entry NONE
    }
    incr shapes [llength $entries]
    lappend held $net $wire $swire [list [$wire length] [$wire count]]
    $wire detach
    $net setSpecial
    $net clearGuides
}
puts "eco: signal nets held [expr {[llength $held] / 4}] ($shapes shapes), near the nets to route\
    [expr {[llength $near] / 2}], to route [llength $to_route]"
foreach name $to_route {
    puts "eco: to route $name"
}

# Pin access
# The edit's new and resized cells have no pin access in the database, while the untouched
# ones keep the first route's. The router then finished and stopped with signal 11 while it
# wrote the access points back (dbITerm::setAccessPoint, in a trial on run 022's second round),
# so every cell loses its pin access and the router computes it again. No shape changes.
set masters [dict create]
set slots 0
foreach inst [$block getInsts] {
    set slots [expr {max($slots, [$inst getPinAccessIdx] + 1)}]
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
}
dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            for {set slot 0} {$slot < $slots} {incr slot} {
                $mpin clearPinAccess $slot
            }
        }
    }
}
set left 0
foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
    incr left
}
puts "eco: pin access cleared on [dict size $masters] masters ($slots slots, $left block access points)"

detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1 \
    -droute_end_iter $::env(LANNER_ECO_ROUTE_END_ITER)

# Held wires back
# A wire's size in entries and shapes shows that it is the one detached.
foreach {net wire swire size} $held {
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
    if {[list [$wire length] [$wire count]] ne $size} {
        error "eco: the held wire of [$net getName] changed ($size to [$wire length] [$wire count])"
    }
}
set unwired {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [$net getWire] eq "NULL"} {
        lappend unwired [$net getName]
    }
}
if {$unwired ne {}} {
    error "eco: [llength $unwired] signal nets without a wire after the route: [lrange $unwired 0 9]"
}
set moved 0
foreach {net size} $near {
    if {[list [[$net getWire] length] [[$net getWire] count]] ne $size} {
        incr moved
    }
}
puts "eco: held wires attached again, every signal net wired; the router changed $moved of the\
    [expr {[llength $near] / 2}] wires near the nets to route"

source $::env(LANNER_FLOW)/eco_route_finish.tcl
