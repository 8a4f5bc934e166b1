# Rule check around the nets that a held route routed
#
# The router does not report corner spacing against held wires (run 023), so each net that
# flow/eco_route_held.tcl routed is checked in a window around its wire, with every wire as a
# signal wire. The check's workers report false markers near their edges at the route's
# 0.57 um gcells, so it runs on a grid of 3 um, and only markers that name a routed net count.
# They go to 7_eco_check.rpt (or LANNER_CHECK_REPORT), which flow/eco_mend.tcl reads beside
# the router's report. With LANNER_CHECK_STRICT=1 any such marker fails the step.

source $::env(SCRIPTS_DIR)/load.tcl
load_design [expr {[info exists ::env(LANNER_CHECK_INPUT)] ? $::env(LANNER_CHECK_INPUT) \
    : "6_1_route.odb"}] 6_0_routed.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set stream [open $::env(RESULTS_DIR)/[expr {[info exists ::env(LANNER_CHECK_NETS)] \
    ? $::env(LANNER_CHECK_NETS) : "7_eco_routed_nets.txt"}]]
set names [split [string trim [read $stream]] \n]
close $stream
if {$names eq {}} {
    error "eco: no routed net listed"
}

set die [$block getDieArea]
set step [expr {3 * $dbu}]
set grid [$block getGCellGrid]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step

# Windows
set margin [expr {2 * $dbu}]
set routed [dict create]
set windows {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "eco: routed net $name has no wire"
    }
    dict set routed $name 1
    set x0 [$die xMax]
    set y0 [$die yMax]
    set x1 [$die xMin]
    set y1 [$die yMin]
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            set x0 [expr {min($x0, [$shape xMin])}]
            set y0 [expr {min($y0, [$shape yMin])}]
            set x1 [expr {max($x1, [$shape xMax])}]
            set y1 [expr {max($y1, [$shape yMax])}]
        }
    }
    lappend windows [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                          [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

set output [open $::env(REPORTS_DIR)/[expr {[info exists ::env(LANNER_CHECK_REPORT)] \
    ? $::env(LANNER_CHECK_REPORT) : "7_eco_check.rpt"}] w]
set found 0
set index 0
foreach window $windows {
    set report $::env(REPORTS_DIR)/7_eco_check_window.rpt
    drt::check_drc -box $window -output_file $report -marker_name check[incr index]
    set stream [open $report]
    set text [read $stream]
    close $stream
    set markers [regexp -all -inline \
        {violation type: [^\n]+\n\s*srcs: [^\n]*\n\s*bbox = [^\n]+} $text]
    if {[llength $markers] != [[$block findMarkerCategory check$index] getMarkerCount]} {
        error "eco: $report was not read in full"
    }
    foreach marker $markers {
        set named 0
        foreach {-> name} [regexp -all -inline {net:(\S+)} $marker] {
            if {[dict exists $routed $name]} {
                set named 1
            }
        }
        if {!$named || [info exists seen($marker)]} continue
        set seen($marker) 1
        incr found
        puts $output $marker
        puts "eco: [join [split $marker \n] { }]"
    }
}
close $output
puts "eco: markers on [llength $names] routed nets $found"
if {$found > 0 && [info exists ::env(LANNER_CHECK_STRICT)] && $::env(LANNER_CHECK_STRICT)} {
    error "eco: the route left $found markers"
}
