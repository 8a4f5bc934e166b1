# Mend of an ECO route that left markers: the signal nets in them lose their wires, which
# flow/eco_route_held.tcl then routes again with every other wire held
#
# Run 023's second round ended its 30 iterations with one marker, a short on M3 between
# u_overflow/_12586_ and VDD, which the last 11 iterations did not clear.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_route_full.odb 6_0_routed.sdc
set block [ord::get_db_block]

# Markers of the route, and of flow/eco_route_check.tcl after a held route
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
set routed [dict create]
if {[file exists $::env(RESULTS_DIR)/7_eco_routed_nets.txt]} {
    set stream [open $::env(RESULTS_DIR)/7_eco_routed_nets.txt]
    foreach name [split [string trim [read $stream]] \n] {
        dict set routed $name 1
    }
    close $stream
}
set nets [dict create]
set markers 0
set marker_list {}
foreach {-> sources x0 y0 x1 y1 layer} [regexp -all -inline \
        {srcs: ([^\n]*)\n\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer (\S+)} $text] {
    incr markers
    set sources [lmap {-> name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
    lappend marker_list [list $sources $layer $x0 $y0 $x1 $y1]
    foreach name $sources {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: net $name of a marker is not in the database"
        }
    }
    # Of a marker between a net that a held route routed and a held one, only the routed net
    # is routed again. A marker that names no routed net takes all its signal nets.
    set changed [lmap name $sources {
        expr {[dict exists $routed $name] ? $name : [continue]}
    }]
    if {$changed eq {}} {
        set changed $sources
    }
    foreach name $changed {
        set net [$block findNet $name]
        if {![$net isSpecial]} {
            dict set nets $name $net
        }
    }
}
if {$markers != [regexp -all {violation type:} $text]} {
    error "eco: the marker reports were not read in full"
}
puts "eco: markers $markers, signal nets in them [dict size $nets]"

# Routed again with the full route's guides, the net took the same track and the short came
# back: every free M3 track in its guide was beside the supply via stack (run 023). Routed again
# with the 162 nets within 1 um of it, the route had 1,546 markers after 3 iterations. So each
# net of a marker is routed alone, in guides that reach guide_gcells further on every side, on
# every layer from the lowest of its guides to one above the highest.
if {$markers > 0 && [dict size $nets] == 0} {
    error "eco: the markers name no signal net to route again"
}
set guide_gcells 2
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set gcell [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
set reach [expr {$guide_gcells * $gcell}]
set die [$block getDieArea]
dict for {name net} $nets {
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
        error "eco: $name has no guide"
    }
    set low 99
    set high 0
    set x0 [$die xMax]
    set y0 [$die yMax]
    set x1 [$die xMin]
    set y1 [$die yMin]
    foreach guide $guides {
        set level [[$guide getLayer] getRoutingLevel]
        set low [expr {min($low, $level)}]
        set high [expr {max($high, $level)}]
        set box [$guide getBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set box [odb::Rect]
    $box init [expr {max([$die xMin], $x0 - $reach)}] [expr {max([$die yMin], $y0 - $reach)}] \
        [expr {min([$die xMax], $x1 + $reach)}] [expr {min([$die yMax], $y1 + $reach)}]
    $net clearGuides
    set top [expr {$high + 1}]
    for {set level $low} {$level <= $top} {incr level} {
        set guide [odb::dbGuide_create $net [$tech findRoutingLayer $level] \
            [$tech findRoutingLayer [expr {min($level + 1, $top)}]] $box 0]
        if {$level == 1} {
            $guide setIsConnectedToTerm 1
        }
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco: $name loses its wire, guides on levels $low to [expr {$high + 1}]\
        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]\
        [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]"
}

# Keep-outs
# The router does not see every shape of a held or supply net as it routes: with wider guides
# the short against the supply came back on the same track, and with a keep-out over that
# landing alone the net went to the next track, within spacing of the stack of the other
# supply (run 024). So every shape of the other nets of a marker, on the marker's layer and
# within the guide reach of it, gets a routing obstruction one track wider on every side.
# flow/eco_route_held.tcl removes them after the route.
proc via_of {box} {
    expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}
}
proc overlaps {box window} {
    lassign $box x0 y0 x1 y1
    lassign $window wx0 wy0 wx1 wy1
    expr {$x1 >= $wx0 && $x0 <= $wx1 && $y1 >= $wy0 && $y0 <= $wy1}
}

# Shapes on one layer of a net's special and signal wires
proc net_shapes {net layer window} {
    set shapes {}
    set boxes [join [lmap swire [$net getSWires] {$swire getWires}]]
    foreach box $boxes {
        if {![overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $window]} continue
        if {[$box isVia]} {
            lassign [$box getViaXY] x y
            foreach part [[via_of $box] getBoxes] {
                if {[$part getTechLayer] eq $layer} {
                    lappend shapes [list [expr {[$part xMin] + $x}] [expr {[$part yMin] + $y}] \
                        [expr {[$part xMax] + $x}] [expr {[$part yMax] + $y}]]
                }
            }
        } elseif {[$box getTechLayer] eq $layer} {
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[$net getWire] ne "NULL"} {
        set itr [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $itr begin [$net getWire]
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] x y
                    foreach part [[via_of $shape] getBoxes] {
                        if {[$part getTechLayer] eq $layer} {
                            lappend shapes [list [expr {[$part xMin] + $x}] [expr {[$part yMin] + $y}] \
                                [expr {[$part xMax] + $x}] [expr {[$part yMax] + $y}]]
                        }
                    }
                } elseif {[$shape getTechLayer] eq $layer} {
                    lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
    }
    return [lmap shape $shapes {expr {[overlaps $shape $window] ? $shape : [continue]}}]
}

set count 0
foreach marker $marker_list {
    lassign $marker sources name x0 y0 x1 y1
    set layer [$tech findLayer $name]
    set pitch [$layer getPitch]
    set window [lmap value [list $x0 $y0 $x1 $y1] sign {-1 -1 1 1} {
        expr {round($value * $dbu) + $sign * $reach}
    }]
    set before $count
    foreach other $sources {
        if {[dict exists $nets $other]} continue
        foreach shape [net_shapes [$block findNet $other] $layer $window] {
            lassign $shape sx0 sy0 sx1 sy1
            set obstruction [odb::dbObstruction_create $block $layer \
                [expr {$sx0 - $pitch}] [expr {$sy0 - $pitch}] [expr {$sx1 + $pitch}] [expr {$sy1 + $pitch}]]
            odb::dbBoolProperty_create $obstruction lanner_mend 1
            incr count
        }
    }
    puts "eco: keep-outs on $name around $x0 $y0 [expr {$count - $before}]"
}

# Fill goes, as after the edit step, and flow/eco_route_held.tcl places it again.
remove_fillers
orfs_write_db $::env(RESULTS_DIR)/6_0_mended.odb
