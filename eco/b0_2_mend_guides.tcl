# B0's second-round route database made ready for the mend: guides on the top routing layer go
# from the nets that the mend routes again
#
# flow/eco_mend.tcl widens the guides of each net that it routes again to one layer above the
# highest of them. A net with guides on the top routing layer (MAX_ROUTING_LAYER) then gets
# guides on the layer above it, which the router refuses: the second round's first mend stopped
# with DRT-0155 on u_overflow/_00648_, whose guides reached M7 (run 030). Such a net loses its
# guides on the top layer here, so that the widened guides reach the top layer and no further.
# A net whose guides lie only on the top layer is an error. The nets are those that
# flow/eco_mend.tcl routes again: of each marker, the nets that the held route routed, or all
# its nets where it names none of them. Held wires are not touched, unlike B0's first round's
# preparation (eco/b0_mend_guides.tcl), since the second round keeps every wire that it did not
# change. The database is written back in place; a second run finds no guide to remove and
# changes nothing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_route_full.odb 6_0_routed.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set text ""
foreach name {7_eco_drc.rpt 7_eco_check.rpt} {
    set report $::env(REPORTS_DIR)/$name
    if {[file exists $report]} {
        set stream [open $report]
        append text [read $stream] \n
        close $stream
    } elseif {$name eq "7_eco_drc.rpt"} {
        error "b0: no marker report $report"
    }
}
set routed [dict create]
set stream [open $::env(RESULTS_DIR)/7_eco_routed_nets.txt]
foreach name [split [string trim [read $stream]] \n] {
    dict set routed $name 1
}
close $stream

set markers 0
set names [dict create]
foreach {-> sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
    incr markers
    set all [lmap {-> name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
    set changed [lmap name $all {expr {[dict exists $routed $name] ? $name : [continue]}}]
    foreach name [expr {$changed eq {} ? $all : $changed}] {
        dict set names $name 1
    }
}
if {$markers != [regexp -all {violation type:} $text]} {
    error "b0: the marker reports were not read in full"
}

set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set trimmed 0
foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "b0: net $name of a marker is not in the database"
    }
    if {[$net isSpecial]} continue
    set guides [$net getGuides]
    set top_guides [lmap guide $guides {
        expr {[[$guide getLayer] getRoutingLevel] >= $top_level ? $guide : [continue]}
    }]
    if {[llength $top_guides] == 0} continue
    if {[llength $top_guides] == [llength $guides]} {
        error "b0: every guide of $name lies on the top routing layer"
    }
    foreach guide $top_guides {
        odb::dbGuide_destroy $guide
    }
    incr trimmed
    puts "b0: $name loses [llength $top_guides] guides on the top routing layer"
}
puts "b0: markers $markers, nets to route again [dict size $names], top-layer guides removed from $trimmed"
orfs_write_db $::env(RESULTS_DIR)/6_1_route_full.odb
