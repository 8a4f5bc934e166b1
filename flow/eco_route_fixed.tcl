# Detailed routing of a second ECO round's changed nets (A0's and B0's), with every other wire
# held by its wire type
#
# flow/eco_route_held.tcl holds each wired net as a special net. The router then checks a routed
# wire against the held shapes only for spacing and shorts: in run 030 it ended with 2 markers,
# and the check around the routed nets found 105, 82 of them corner spacing and 15 end-of-line
# keep-out against held wires. Here each wired signal net stays a signal net and its wire is
# replaced, for the route, by a copy whose paths have the wire type FIXED. The router reads such
# a net as fixed: it checks every rule against it and does not rip it up or write it back. The
# copy is compared with the wire, entry by entry, before the route and again after it; after the
# route the copy goes and the net's own wire is attached again, so no held wire changes.

source $::env(SCRIPTS_DIR)/load.tcl
# The edit's database, or the one that flow/eco_mend.tcl writes
load_design [expr {[info exists ::env(LANNER_ECO_ROUTE_INPUT)] ? $::env(LANNER_ECO_ROUTE_INPUT) \
    : "6_0_edited.odb"}] 6_0_routed.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# A copy of a wire whose paths have the wire type $type. A junction names the entry of its point,
# which the map takes from the wire to the copy. The decoder gives a patch rectangle's offsets
# only through reference arguments, which Tcl cannot pass: they are read from the wire's entries,
# the k-th rectangle at its k-th rectangle entry (opcode 14, then three operand entries). One
# decoder and one encoder serve every wire: deleting them after each wire corrupted the heap.
set wire_decoder [odb::dbWireDecoder]
set wire_encoder [odb::dbWireEncoder]
proc wire_copy {net wire type} {
    global wire_decoder wire_encoder
    set copy [odb::dbWire_create $net]
    if {$copy eq "NULL"} {
        error "eco: no wire can be made for [$net getName]"
    }
    set rects {}
    for {set i 0} {$i < [$wire length]} {incr i} {
        if {([$wire getOpcode $i] & 0x1f) == 14} {
            lappend rects [lmap k {0 1 2 3} {$wire getData [expr {$i + $k}]}]
        }
    }
    set rect 0
    set points [dict create]
    set path {}
    $wire_decoder begin $wire
    $wire_encoder begin $copy
    while {[set op [$wire_decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        # A path's rule follows it
        if {$path ne {} && $op != $odb::dbWireDecoder_RULE} {
            {*}$path
            set path {}
        }
        switch -- $op \
            $odb::dbWireDecoder_PATH {
                set path [list $wire_encoder newPath [$wire_decoder getLayer] $type]
            } $odb::dbWireDecoder_JUNCTION {
                set path [list $wire_encoder newPath \
                    [dict get $points [$wire_decoder getJunctionValue]] $type]
            } $odb::dbWireDecoder_SHORT {
                set path [list $wire_encoder newPathShort \
                    [dict get $points [$wire_decoder getJunctionValue]] [$wire_decoder getLayer] $type]
            } $odb::dbWireDecoder_VWIRE {
                set path [list $wire_encoder newPathVirtualWire \
                    [dict get $points [$wire_decoder getJunctionValue]] [$wire_decoder getLayer] $type]
            } $odb::dbWireDecoder_RULE {
                if {$path eq {}} {
                    error "eco: a rule without its path on [$net getName]"
                }
                {*}$path [$wire_decoder getRule]
                set path {}
            } $odb::dbWireDecoder_POINT {
                dict set points [$wire_decoder getJunctionId] \
                    [$wire_encoder addPoint {*}[$wire_decoder getPoint]]
            } $odb::dbWireDecoder_POINT_EXT {
                dict set points [$wire_decoder getJunctionId] \
                    [$wire_encoder addPoint {*}[$wire_decoder getPoint_ext]]
            } $odb::dbWireDecoder_VIA {
                dict set points [$wire_decoder getJunctionId] \
                    [$wire_encoder addVia [$wire_decoder getVia]]
            } $odb::dbWireDecoder_TECH_VIA {
                dict set points [$wire_decoder getJunctionId] \
                    [$wire_encoder addTechVia [$wire_decoder getTechVia]]
            } $odb::dbWireDecoder_RECT {
                if {$rect >= [llength $rects]} {
                    error "eco: more rectangles than rectangle entries on [$net getName]"
                }
                $wire_encoder addRect {*}[lindex $rects $rect]
                incr rect
            } $odb::dbWireDecoder_ITERM {
                $wire_encoder addITerm [$wire_decoder getITerm]
            } $odb::dbWireDecoder_BTERM {
                $wire_encoder addBTerm [$wire_decoder getBTerm]
            } default {
                error "eco: unknown wire entry $op on [$net getName]"
            }
    }
    if {$path ne {}} {
        {*}$path
    }
    $wire_encoder end
    return $copy
}

# A copy equals its wire in every entry, but for the wire type of its path entries (opcodes 0,
# 1, 2 and 13, type in the top three bits), which is $type_bits.
proc copy_differs {wire copy type_bits} {
    set n [$wire length]
    if {[$copy length] != $n} {
        return "$n entries against [$copy length]"
    }
    for {set i 0} {$i < $n} {incr i} {
        set a [$wire getOpcode $i]
        set b [$copy getOpcode $i]
        if {[$wire getData $i] != [$copy getData $i]} {
            return "entry $i data [$wire getData $i] against [$copy getData $i]"
        }
        if {($a & 0x1f) in {0 1 2 13}} {
            if {($a & 0x1f) != ($b & 0x1f) || ($b & 0xe0) != $type_bits} {
                return "entry $i opcode $a against $b"
            }
        } elseif {$a != $b} {
            return "entry $i opcode $a against $b"
        }
    }
    return ""
}

# Held wires
set fixed_bits 0x40
set held {}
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
    $wire detach
    set copy [wire_copy $net $wire FIXED]
    set differs [copy_differs $wire $copy $fixed_bits]
    if {$differs ne ""} {
        error "eco: the held copy of [$net getName] differs from its wire: $differs"
    }
    lappend held $net $wire $copy
}
puts "eco: signal nets held by wire type FIXED [expr {[llength $held] / 3}], to route [llength $to_route]"
# The nets routed here, for flow/eco_route_check.tcl
set stream [open $::env(RESULTS_DIR)/[expr {[info exists ::env(LANNER_ECO_ROUTE_INPUT)] \
    ? "7_eco_mend_routed_nets.txt" : "7_eco_routed_nets.txt"}] w]
foreach name $to_route {
    puts "eco: to route $name"
    puts $stream $name
}
close $stream

# Pin access, cleared as in flow/eco_route_held.tcl: the edit's new and resized cells have none,
# and the router stopped with signal 11 writing access points back beside the kept ones.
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

# Held wires back: each copy is still equal to its wire, so the router left it as it was
foreach {net wire copy} $held {
    if {[$net getWire] ne $copy} {
        error "eco: the router replaced the held wire of [$net getName]"
    }
    set differs [copy_differs $wire $copy $fixed_bits]
    if {$differs ne ""} {
        error "eco: the router changed the held wire of [$net getName]: $differs"
    }
    odb::dbWire_destroy $copy
    $wire attach $net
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
