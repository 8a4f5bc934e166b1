# CI check of the placed design against the floorplan and scan plan: outline, utilization,
# band densities, SRAM keep-outs and orientation, pin sides, scan chains and routing layers.
# Run by 'make ci-floorplan' through ORFS's 'run' target. Any fault ends the run with an error.

read_db $::env(LANNER_ODB)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set faults {}
set measured [dict create]
set core   [$block getCoreArea]
set die    [$block getDieArea]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc area_um2 {x0 y0 x1 y1} {
    return [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
}

proc box_area {box} {
    return [area_um2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A miss with its measured figures, which a row of signoff/pending can hold open
proc miss {text figures} {
    lappend ::faults $text
    dict set ::measured $text $figures
}

# Outline
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
puts [format "outline: core %.3f x %.3f um, aspect %.2f" $core_width $core_height $aspect]
if {$aspect < 1.8 || $aspect > 2.2} {
    lappend faults [format "outline: aspect %.2f is not near 2:1 and wider than tall" $aspect]
}

# Utilization at synthesis
# Yosys counts the SRAMs by their Liberty area, which is their footprint.
set report [open $::env(REPORTS_DIR)/synth_stat.txt]
set synth_area ""
regexp {Chip area for top module '[^']*': ([0-9.]+)} [read $report] -> synth_area
close $report
if {$synth_area eq ""} {
    lappend faults "utilization: no top-module area in synth_stat.txt"
} else {
    set utilization [expr {100.0 * $synth_area / [box_area $core]}]
    puts [format "utilization: %.1f um2 at synthesis, %.1f%% of the core" $synth_area $utilization]
    if {abs($utilization - $::env(FLOORPLAN_UTILIZATION)) > 2.0} {
        miss [format "utilization: %.1f%% at synthesis, planned %s%%" $utilization $::env(FLOORPLAN_UTILIZATION)] \
            [dict create utilization $utilization]
    }
}

# SRAMs: upright, pin edge facing logic, nothing placed in their keep-out
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 12} {
    lappend faults "macros: [llength $macros] SRAMs, expected 12"
}
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MY}} {
        lappend faults "macros: [$inst getName] is $orientation"
    }
    set pin_edge [expr {$orientation eq "R0" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    if {$pin_edge < 4 * $halo} {
        lappend faults "macros: the pin edge of [$inst getName] faces the core edge"
    }
    lappend keepouts [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
        [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}] [$inst getName]]
}

# Band densities
# The array band is the box of the region that global placement used. Its cells must be less
# dense than the rest of the core's free area, so that the congested array is the least dense
# region, and no synthesized cell of another unit may stand in it.
set band_property [odb::dbStringProperty_find $block array_band]
if {$band_property eq "NULL"} {
    lappend faults "bands: the block records no array band"
} else {
    lassign [$band_property getValue] band_x0 band_y0 band_x1 band_y1
    set band_area [area_um2 $band_x0 $band_y0 $band_x1 $band_y1]
    set band_of_instance [[odb::dbStringProperty_find $block unit_bands] getValue]
    set inside 0.0
    set outside 0.0
    set strays 0
    # Global placement leaves cells off the rows, so keep-outs are judged only once legalized.
    set legalized [expr {![info exists ::env(LANNER_LEGALIZED)] || $::env(LANNER_LEGALIZED)}]
    if {!$legalized} {
        puts "keep-out: not judged, the database is not legalized yet"
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set area [box_area $box]
        set name [$inst getName]
        if {$x >= $band_x0 && $x < $band_x1 && $y >= $band_y0 && $y < $band_y1} {
            set inside [expr {$inside + $area}]
            set instance [lindex [split $name /] 0]
            if {[dict exists $band_of_instance $instance] && [dict get $band_of_instance $instance] ne "east"} {
                incr strays
            }
        } else {
            set outside [expr {$outside + $area}]
        }
        foreach keepout [expr {$legalized ? $keepouts : {}}] {
            lassign $keepout kx0 ky0 kx1 ky1 keepout_name
            if {[$box xMin] < $kx1 && [$box xMax] > $kx0 && [$box yMin] < $ky1 && [$box yMax] > $ky0} {
                lappend faults "keep-out: $name stands in the keep-out of $keepout_name"
            }
        }
    }
    set rest_area [expr {[box_area $core] - $band_area}]
    foreach inst $macros {
        set rest_area [expr {$rest_area - [box_area [$inst getBBox]]}]
    }
    set band_density [expr {100 * $inside / $band_area}]
    set rest_density [expr {100 * $outside / $rest_area}]
    puts [format "bands: array band %.1f%%, rest of the core %.1f%%, %d synthesized cells of other units in the array band" \
        $band_density $rest_density $strays]
    set band_figures [dict create band $band_density rest $rest_density strays $strays]
    if {$band_density >= $rest_density} {
        miss [format "bands: the array band (%.1f%%) is not less dense than the rest (%.1f%%)" $band_density $rest_density] \
            $band_figures
    }
    if {$strays > 0} {
        miss "bands: $strays cells of other units stand in the array band" $band_figures
    }
}

# Pin sides
proc side {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die [$::block getDieArea]
    if {[$box xMin] <= [$die xMin]} {
        return west
    } elseif {[$box xMax] >= [$die xMax]} {
        return east
    } elseif {[$box yMin] <= [$die yMin]} {
        return south
    } elseif {[$box yMax] >= [$die yMax]} {
        return north
    }
    return none
}
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set side [side $bterm]
    set x [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$x xMin] + [$x xMax]) / 2}]
    switch -glob $name {
        in_*     { set want west }
        out_*    -
        credit   { set want east }
        default  { set want south }
    }
    if {$side ne $want} {
        lappend faults "pins: $name is on the $side edge, planned $want"
    }
    if {[string match scan_in* $name] && $x >= $die_middle} {
        lappend faults "pins: $name is not on the west half of the south edge"
    }
    if {[string match scan_out* $name] && $x <= $die_middle} {
        lappend faults "pins: $name is not on the east half of the south edge"
    }
    if {$name in {clk rst_n} && abs($x - $die_middle) > [$die dx] / 10} {
        lappend faults "pins: $name is not at the middle of the south edge"
    }
}

# Scan chains
# Each chain is followed from scan_in[i] through buffers and inverters to the SI pin of the
# next flop, and from each flop's QN on, until it reaches scan_out[i].
proc next_in_chain {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[lsearch -exact $seen $net] >= 0} {
            continue
        }
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst]
                }
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    } elseif {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        lappend faults "scan: [$inst getName] is not a scan flop"
    }
}
set lengths {}
set chained 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend faults "scan: scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    while {1} {
        set found [next_in_chain $net]
        if {[llength $found] != 1} {
            lappend faults "scan: chain $chain branches or breaks after $length flops ([llength $found] successors)"
            break
        }
        lassign [lindex $found 0] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                lappend faults "scan: chain $chain ends at $object"
            }
            break
        }
        incr length
        set net [[$object findITerm QN] getNet]
        if {$length > $scan_flops} {
            lappend faults "scan: chain $chain loops"
            break
        }
    }
    lappend lengths $length
    incr chained $length
}
puts "scan: $scan_flops scan flops, chains of [join $lengths {, }]"
if {$chained != $scan_flops} {
    lappend faults "scan: $chained flops on chains, $scan_flops scan flops"
}
if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend faults "scan: chains are unbalanced ([join $lengths {, }])"
}

# Routing layers: signals on M1 to M7, M8 and M9 for the grid only
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
    lappend faults "layers: MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} {
                lappend faults "layers: port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
# The routed wires are read from the DEF that the final stage writes beside the database, since
# this OpenROAD gives no Tcl access to a wire's shapes.
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set def_file [file rootname $::env(LANNER_ODB)].def
    if {![file readable $def_file]} {
        lappend faults "layers: the database is routed and $def_file, to read its wires from, is missing"
    } else {
        set def [open $def_file]
        set in_nets 0
        set segments 0
        set high_nets {}
        while {[gets $def line] >= 0} {
            if {!$in_nets} {
                set in_nets [regexp {^NETS\s} $line]
                continue
            }
            if {[string match "END NETS*" $line]} {
                break
            }
            if {[regexp {^\s*-\s+(\S+)} $line -> net_name]} {
                continue
            }
            if {[regexp {(?:ROUTED|NEW)\s+(\S+)} $line -> layer_name]} {
                incr segments
                set layer [[ord::get_db_tech] findLayer $layer_name]
                if {$layer eq "NULL" || [$layer getRoutingLevel] > 7} {
                    dict set high_nets $net_name $layer_name
                }
            }
        }
        close $def
        if {$segments == 0} {
            lappend faults "layers: no routed segment was read from $def_file"
        }
        dict for {net_name layer_name} $high_nets {
            lappend faults "layers: net $net_name is routed on $layer_name"
        }
        puts "layers: $segments routed segments read from the DEF"
    }
}

# Verdict
# A row floorplan_TOPIC of signoff/pending holds a measured miss of that topic open only while
# the figures stay within what the row states: the utilization to its first decimal, the bands
# within the row's bounds. A fault that measured nothing, or of a topic with no such row, fails.
set rows [dict create]
set pending_file $::env(LANNER_ROOT)/signoff/pending
if {![file readable $pending_file]} {
    lappend faults "pending: $pending_file cannot be read"
} else {
    set pending [open $pending_file]
    foreach line [split [read $pending] "\n"] {
        if {[regexp {^floorplan_(\S+)\s+(\S.*)$} $line -> topic reason]} {
            dict set rows $topic $reason
        }
    }
    close $pending
}

proc open_reason {topic figures reason} {
    switch -- $topic {
        utilization {
            if {![regexp {([0-9.]+)% of the frozen core at synthesis} $reason -> listed]} {
                return "its row gives no utilization at synthesis"
            }
            set now [format %.1f [dict get $figures utilization]]
            if {$now != [format %.1f $listed]} {
                return "its row gives $listed%, measured $now%"
            }
        }
        bands {
            if {![regexp {array band at most ([0-9.]+)%} $reason -> band_bound]
                    || ![regexp {rest at least ([0-9.]+)%} $reason -> rest_bound]
                    || ![regexp {at most ([0-9]+) cells of other units} $reason -> stray_bound]} {
                return "its row gives no bounds for the array band, the rest and the cells of other units"
            }
            set band [dict get $figures band]
            set rest [dict get $figures rest]
            set strays [dict get $figures strays]
            if {$band > $band_bound || $rest < $rest_bound || $strays > $stray_bound} {
                return [format "measured %.1f%%, %.1f%% and %d cells, outside the row's %s%%, %s%% and %s" \
                    $band $rest $strays $band_bound $rest_bound $stray_bound]
            }
        }
        default {
            return "no bound is read for this topic"
        }
    }
    return ""
}

set failing 0
foreach fault $faults {
    set topic [string map {- _} [lindex [split $fault :] 0]]
    if {![dict exists $rows $topic]} {
        puts "FAULT $fault"
        incr failing
    } elseif {![dict exists $measured $fault]} {
        puts "FAULT $fault (a failure to measure is never open)"
        incr failing
    } else {
        set why [open_reason $topic [dict get $measured $fault] [dict get $rows $topic]]
        if {$why eq ""} {
            puts "OPEN $fault (within its row in signoff/pending)"
        } else {
            puts "FAULT $fault (listed in signoff/pending, but $why)"
            incr failing
        }
    }
}
puts "check_floorplan: [llength $faults] faults, [expr {[llength $faults] - $failing}] of them held open by signoff/pending"
if {$failing > 0} {
    exit 1
}
