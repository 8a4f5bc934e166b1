# Rule check of the whole die after a held route of B0, and after its mend
#
# The router does not report corner spacing against held wires (run 023), and B0's edit routes
# thousands of nets among them, too many for flow/eco_route_check.tcl's window around each net.
# The die is checked in tiles instead, each with a margin, on a grid of 3 um. A marker counts
# when it lies in its tile's own part, away from the edges where the check's workers report
# false markers, and names a net that the route routed. The counted ones go to 7_eco_check.rpt
# for flow/eco_mend.tcl. The settings are flow/eco_route_check.tcl's: LANNER_CHECK_NETS names
# the list of routed nets and LANNER_CHECK_REPORT the report (the mend's, after the mend), and
# with LANNER_CHECK_STRICT set to 1 a counted marker fails the step.

source $::env(SCRIPTS_DIR)/load.tcl
load_design [expr {[info exists ::env(LANNER_CHECK_INPUT)] ? $::env(LANNER_CHECK_INPUT) \
    : "6_1_route.odb"}] 6_0_routed.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set stream [open $::env(RESULTS_DIR)/[expr {[info exists ::env(LANNER_CHECK_NETS)] \
    ? $::env(LANNER_CHECK_NETS) : "7_eco_routed_nets.txt"}]]
set routed [dict create]
foreach name [split [string trim [read $stream]] \n] {
    dict set routed $name 1
}
close $stream
if {[dict size $routed] == 0} {
    error "eco: no routed net listed"
}

set die [$block getDieArea]
set step [expr {3 * $dbu}]
set grid [$block getGCellGrid]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step

set tile [expr {20 * $dbu}]
set margin [expr {2 * $dbu}]
set output [open $::env(REPORTS_DIR)/[expr {[info exists ::env(LANNER_CHECK_REPORT)] \
    ? $::env(LANNER_CHECK_REPORT) : "7_eco_check.rpt"}] w]
set found 0
set tiles 0
set report $::env(REPORTS_DIR)/7_eco_check_tile.rpt
for {set x [$die xMin]} {$x < [$die xMax]} {incr x $tile} {
    for {set y [$die yMin]} {$y < [$die yMax]} {incr y $tile} {
        set core [list $x $y [expr {min($x + $tile, [$die xMax])}] [expr {min($y + $tile, [$die yMax])}]]
        lassign $core x0 y0 x1 y1
        set window [list [expr {max($x0 - $margin, [$die xMin])}] [expr {max($y0 - $margin, [$die yMin])}] \
                         [expr {min($x1 + $margin, [$die xMax])}] [expr {min($y1 + $margin, [$die yMax])}]]
        drt::check_drc -box $window -output_file $report -marker_name tile[incr tiles]
        set stream [open $report]
        set text [read $stream]
        close $stream
        set markers [regexp -all -inline \
            {violation type: [^\n]+\n\s*srcs: [^\n]*\n\s*bbox = [^\n]+} $text]
        if {[llength $markers] != [[$block findMarkerCategory tile$tiles] getMarkerCount]} {
            error "eco: $report was not read in full"
        }
        foreach marker $markers {
            regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $marker -> bx0 by0 bx1 by1
            set cx [expr {($bx0 + $bx1) / 2.0 * $dbu}]
            set cy [expr {($by0 + $by1) / 2.0 * $dbu}]
            if {$cx < $x0 || $cx >= $x1 || $cy < $y0 || $cy >= $y1} continue
            set named 0
            foreach {-> name} [regexp -all -inline {net:(\S+)} $marker] {
                if {[dict exists $routed $name]} {
                    set named 1
                }
            }
            if {!$named} continue
            incr found
            puts $output $marker
            puts "eco: [join [split $marker \n] { }]"
        }
    }
}
close $output
puts "eco: tiles $tiles, markers on [dict size $routed] routed nets $found"
if {$found > 0 && [info exists ::env(LANNER_CHECK_STRICT)] && $::env(LANNER_CHECK_STRICT)} {
    error "eco: $found markers left on the routed nets"
}
