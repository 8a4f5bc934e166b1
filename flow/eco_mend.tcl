# Mend of a full ECO route that ended with markers: the nets in them lose their wires, which
# flow/eco_route_held.tcl then routes again with every other wire held
#
# Run 023's second round ended its 30 iterations with one marker, a short on M3 between
# u_overflow/_12586_ and VDD, which the last 11 iterations did not clear.
# The nets keep their guides, which the router follows.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_route_full.odb 6_0_routed.sdc
set block [ord::get_db_block]

set report $::env(REPORTS_DIR)/7_eco_drc.rpt
if {![file exists $report]} {
    error "eco: no marker report $report"
}
set stream [open $report]
set text [read $stream]
close $stream
set nets [dict create]
set markers 0
set boxes {}
foreach line [split $text \n] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
    if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        lappend boxes [list $x0 $y0 $x1 $y1]
    }
    if {![string match "srcs:*" [string trim $line]]} continue
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: net $name of a marker is not in the database"
        }
        if {[$net isSpecial]} continue
        dict set nets $name $net
    }
}
puts "eco: markers $markers, signal nets in them [dict size $nets]"

# The same marker came back when only its own net was routed again (run 023: a short on M3
# against a supply via stack), so every signal net with a shape within near_um of a marker is
# routed again with it.
set near_um 1.0
set dbu [$block getDbUnitsPerMicron]
set windows {}
foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend windows [list [expr {round(($x0 - $near_um) * $dbu)}] [expr {round(($y0 - $near_um) * $dbu)}] \
                          [expr {round(($x1 + $near_um) * $dbu)}] [expr {round(($y1 + $near_um) * $dbu)}]]
}
set near 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $nets [$net getName]]} continue
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin [$net getWire]
    set found 0
    while {!$found && [$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            foreach window $windows {
                lassign $window wx0 wy0 wx1 wy1
                if {[$shape xMax] >= $wx0 && [$shape xMin] <= $wx1
                    && [$shape yMax] >= $wy0 && [$shape yMin] <= $wy1} {
                    set found 1
                }
            }
            if {$found} break
        }
    }
    if {$found} {
        dict set nets [$net getName] $net
        incr near
    }
}
puts "eco: signal nets within $near_um um of a marker $near"
if {$markers > 0 && [dict size $nets] == 0} {
    error "eco: the markers name no signal net to route again"
}
dict for {name net} $nets {
    if {[llength [$net getGuides]] == 0} {
        error "eco: $name has no guide"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco: $name loses its wire"
}

# Fill goes, as after the edit step, and flow/eco_route_held.tcl places it again.
remove_fillers
orfs_write_db $::env(RESULTS_DIR)/6_0_mended.odb
