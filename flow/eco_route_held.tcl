# Detailed routing of an ECO's changed nets, with every other wire held as it is
#
# The edit step leaves the nets that it changed without wires and every other net with its
# routed wire. The router's own incremental mode reroutes around kept wires and moves them too:
# on this design it stalled at about 500 markers (run 022). Here each wired signal net becomes
# special for the route, with its shapes copied as special wires, which the router treats as
# fixed, and its own wire detached; the router then routes only the nets without wires. After
# the route the copies go, each net is a signal net again, and its own wire is attached again,
# so no held wire changes.

source $::env(SCRIPTS_DIR)/load.tcl
# The edit's database, or the one that flow/eco_mend.tcl writes
load_design [expr {[info exists ::env(LANNER_ECO_ROUTE_INPUT)] ? $::env(LANNER_ECO_ROUTE_INPUT) \
    : "6_0_edited.odb"}] 6_0_routed.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Held wires
# A held net's guides go too: the router reads the guides of special nets and stops on them
# (DRT-0218), and the final database needs none. The router does not report corner spacing
# against held wires: sign-off found two such faults between a routed net and held wires where
# the router had none (run 023). Leaving the wired nets near the changed ones as signal nets
# made the router route all of them again (5,724 nets), so every wired net is held.
set held {}
set shapes 0
set to_route {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend to_route [$net getName]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1
            && [llength [$net getGuides]] == 0} {
            error "eco: [$net getName] has no wire and no guide"
        }
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    error "eco: a block via on [$net getName] is not held"
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
    }
    lappend held $net $wire $swire [list [$wire length] [$wire count]]
    $wire detach
    $net setSpecial
    $net clearGuides
}
puts "eco: signal nets held [expr {[llength $held] / 4}] ($shapes shapes), to route [llength $to_route]"
# The nets routed here, for flow/eco_route_check.tcl
set stream [open $::env(RESULTS_DIR)/[expr {[info exists ::env(LANNER_ECO_ROUTE_INPUT)] \
    ? "7_eco_mend_routed_nets.txt" : "7_eco_routed_nets.txt"}] w]
foreach name $to_route {
    puts "eco: to route $name"
    puts $stream $name
}
close $stream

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

# The markers of a mend go beside the full route's, which the mend reads.
set drc_report [expr {[info exists ::env(LANNER_ECO_ROUTE_INPUT)] ? "7_eco_mend_drc.rpt" \
    : "7_eco_drc.rpt"}]
detailed_route -output_drc $::env(REPORTS_DIR)/$drc_report -verbose 1 \
    -droute_end_iter $::env(LANNER_ECO_ROUTE_END_ITER)

# Keep-outs of a mend (flow/eco_mend.tcl)
set keepouts 0
foreach obstruction [$block getObstructions] {
    if {[odb::dbBoolProperty_find $obstruction lanner_mend] ne "NULL"} {
        odb::dbObstruction_destroy $obstruction
        incr keepouts
    }
}
puts "eco: keep-outs removed $keepouts"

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
puts "eco: held wires attached again, every signal net wired"

source $::env(LANNER_FLOW)/eco_route_finish.tcl
