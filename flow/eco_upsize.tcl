# Stronger drivers in place, on a routed database, with every wire kept
#
# A driver that already has the fastest flavour and still leaves pins over the slew aim takes
# a stronger cell of the same kind and flavour. The cell keeps its origin and orientation,
# and it is taken only where every wire stays as it is:
# - the wider outline covers only fill, which is placed again afterwards;
# - each via that lands on one of the old pins lands on the same pin of the new cell at least
#   as fully (the part of its cut over the old pin lies inside one shape of the new pin);
# - no shape of the new cell on the pin layer comes within that layer's minimum spacing of a
#   wire of another net, nor overlaps one.
# No net is routed again, so the extracted parasitics stay valid. Sign-off's DRC and LVS judge
# the result.
# Run 022: the route left 27 fF of wire on u_overflow/net58046, and its BUFx4f, already SLVT,
# gave 126.9 ps at two loads at SS. BUFx5 has the same outline but its input pin stops short
# of the via that the router had put on the old one, so the next candidate is BUFx6f.

# Stronger cells of the same kind and flavour, weakest first: the names that differ only in the
# drive strength (AND3x2 to AND3x4, BUFx4f to BUFx5 and BUFx6f), and that may be used
proc upsize_candidates {name} {
    if {![regexp {^(\w+?x)([0-9]+)f?(_ASAP7_75t_\w+)$} $name -> kind drive flavour]} {
        return {}
    }
    set found {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set candidate [$master getName]
            if {![regexp "^${kind}(\[0-9\]+)(f?)${flavour}\$" $candidate -> next fast]} continue
            if {$next <= $drive} continue
            set cell [get_lib_cells -quiet */$candidate]
            if {$cell eq "" || [get_property [lindex $cell 0] dont_use]} continue
            lappend found [list $next $fast $candidate]
        }
    }
    return [lmap entry [lsort -integer -index 0 [lsort -index 1 $found]] {lindex $entry 2}]
}

# A master's box placed with its lower-left corner at (x, y) in an orientation
proc upsize_place {box orient x y width height} {
    lassign $box x0 y0 x1 y1
    switch $orient {
        R0   { return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
        MX   { return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] \
                            [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
        MY   { return [list [expr {$x + $width - $x1}] [expr {$y + $y0}] \
                            [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
        R180 { return [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] \
                            [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
        default { error "upsize: orientation $orient is not handled" }
    }
}

proc upsize_intersection {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set x0 [expr {max($ax0, $bx0)}]
    set y0 [expr {max($ay0, $by0)}]
    set x1 [expr {min($ax1, $bx1)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$x0 >= $x1 || $y0 >= $y1} {
        return {}
    }
    return [list $x0 $y0 $x1 $y1]
}

proc upsize_inside {inner outer} {
    lassign $inner ix0 iy0 ix1 iy1
    lassign $outer ox0 oy0 ox1 oy1
    return [expr {$ix0 >= $ox0 && $iy0 >= $oy0 && $ix1 <= $ox1 && $iy1 <= $oy1}]
}

# Edge-to-edge distance, 0 when the boxes touch or overlap
proc upsize_distance {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
    set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
    return [expr {sqrt(double($dx * $dx + $dy * $dy))}]
}

# Shapes of a master on one layer, placed like an instance: {pin box}, with "" for obstructions.
# Supply pins are left out: their rails run the full width of every cell.
proc upsize_master_shapes {master layer orient x y} {
    set width [$master getWidth]
    set height [$master getHeight]
    set shapes {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $layer} continue
                lappend shapes [list [$mterm getName] [upsize_place \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $orient $x $y $width $height]]
            }
        }
    }
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne $layer} continue
        lappend shapes [list "" [upsize_place \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $orient $x $y $width $height]]
    }
    return $shapes
}

# Boxes of a net's wire within a window: {layer box is_via cut_box}
proc upsize_wire_boxes {net window} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set boxes {}
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            set bbox [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[upsize_distance $bbox $window] > 0} continue
            if {![$shape isVia]} {
                lappend boxes [list [$shape getTechLayer] $bbox 0 {}]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                error "upsize: via of a block on [$net getName] is not handled"
            }
            lassign [$shape getViaXY] vx vy
            set cut {}
            set layers {}
            foreach box [$via getBoxes] {
                set placed [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
                                 [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
                if {[[$box getTechLayer] getType] eq "CUT"} {
                    set cut $placed
                } else {
                    lappend layers [list [$box getTechLayer] $placed]
                }
            }
            foreach entry $layers {
                lassign $entry layer placed
                lappend boxes [list $layer $placed 1 $cut]
            }
        }
    }
    return $boxes
}

# Why a stronger master can't replace an instance in place, or "" when it can.
# row_cells: instances by the lower edge of their row, fill removed.
proc upsize_fault {inst master row_cells} {
    set block [$inst getBlock]
    set old [$inst getMaster]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set box [upsize_place [list 0 0 [$master getWidth] [$master getHeight]] $orient $x $y \
        [$master getWidth] [$master getHeight]]
    set core [$block getCoreArea]
    if {![upsize_inside $box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]} {
        return "outside the core"
    }
    if {[$master getHeight] != [$old getHeight]} {
        return "another height"
    }
    set neighbours {}
    set window [list [expr {[lindex $box 0] - 1000}] [lindex $box 1] \
                     [expr {[lindex $box 2] + 1000}] [lindex $box 3]]
    foreach other [dict get $row_cells [lindex $box 1]] {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        set other_box [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]
        if {[upsize_intersection $box $other_box] ne {}} {
            return "overlaps [$other getName]"
        }
        if {[upsize_distance $other_box $window] == 0} {
            lappend neighbours $other
        }
    }

    # The pin layer and the nets around the cell
    set layer [[lindex [[lindex [[lindex [$old getMTerms] 0] getMPins] 0] getGeometry] 0] getTechLayer]
    foreach mterm [$old getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach pin_box [$mpin getGeometry] {
                if {[$pin_box getTechLayer] ne $layer} {
                    return "pin [$mterm getName] has shapes on [[$pin_box getTechLayer] getName]"
                }
            }
        }
    }
    set spacing [$layer getSpacing]
    set nets [dict create]
    foreach cell [concat [list $inst] $neighbours] {
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    set near [list [expr {[lindex $box 0] - 1000}] [expr {[lindex $box 1] - 1000}] \
                   [expr {[lindex $box 2] + 1000}] [expr {[lindex $box 3] + 1000}]]
    set old_shapes [upsize_master_shapes $old $layer $orient $x $y]
    # The placement of the old shapes must match the database's, or the orientation is misread.
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set boxes {}
        foreach shape $old_shapes {
            if {[lindex $shape 0] eq $pin} {
                lappend boxes [lindex $shape 1]
            }
        }
        if {$boxes eq {}} continue
        set union [lindex $boxes 0]
        foreach pin_box $boxes {
            set union [list [expr {min([lindex $union 0], [lindex $pin_box 0])}] \
                            [expr {min([lindex $union 1], [lindex $pin_box 1])}] \
                            [expr {max([lindex $union 2], [lindex $pin_box 2])}] \
                            [expr {max([lindex $union 3], [lindex $pin_box 3])}]]
        }
        set bbox [$iterm getBBox]
        if {$union ne [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]} {
            error "upsize: pin $pin of [$inst getName] placed at $union, in the database at [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]"
        }
    }
    set new_shapes [upsize_master_shapes $master $layer $orient $x $y]
    set pin_net [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set pin_net [[$iterm getMTerm] getName] [[$iterm getNet] getName]
        }
    }

    dict for {net_name net} $nets {
        foreach entry [upsize_wire_boxes $net $near] {
            lassign $entry wire_layer wire_box is_via cut
            if {$wire_layer ne $layer} continue
            # Landing on the cell's own pins
            foreach old_shape $old_shapes {
                lassign $old_shape pin pin_box
                if {$pin eq "" || !$is_via || ![dict exists $pin_net $pin]
                    || [dict get $pin_net $pin] ne $net_name} continue
                if {[upsize_intersection $wire_box $pin_box] eq {}} continue
                set landing [upsize_intersection $cut $pin_box]
                if {$landing eq {}} continue
                set covered 0
                foreach new_shape $new_shapes {
                    lassign $new_shape new_pin new_box
                    if {$new_pin eq $pin && [upsize_inside $landing $new_box]} {
                        set covered 1
                        break
                    }
                }
                if {!$covered} {
                    return "a via of $net_name on pin $pin would lose its landing"
                }
            }
            # Spacing to the new cell's shapes of other nets
            foreach new_shape $new_shapes {
                lassign $new_shape pin new_box
                if {$pin ne "" && [dict exists $pin_net $pin] && [dict get $pin_net $pin] eq $net_name} continue
                if {[upsize_distance $wire_box $new_box] < $spacing} {
                    return "a wire of $net_name comes within [$layer getName] spacing of [expr {$pin eq "" ? "an obstruction" : "pin $pin"}]"
                }
            }
        }
    }
    return ""
}

proc upsize_fill_count {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            incr count
        }
    }
    return $count
}

# Instances by the lower edge of each row that they take
proc upsize_row_index {block} {
    set rows [lsort -integer -unique [lmap row [$block getRows] {lindex [$row getOrigin] 1}]]
    set first [lindex $rows 0]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set index [dict create]
    foreach row_y $rows {
        dict set index $row_y {}
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set row_y [expr {$first + (([$box yMin] - $first) / $height) * $height}]
        for {} {$row_y < [$box yMax]} {incr row_y $height} {
            if {[dict exists $index $row_y]} {
                dict lappend index $row_y $inst
            }
        }
    }
    return $index
}

# Drivers of the pins over an aim at the slow corner
proc upsize_drivers {aim} {
    set_max_transition $aim [current_design]
    tee -quiet -variable report {report_check_types -max_slew -violators -corner slow -digits 2}
    set drivers [dict create]
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
        set net [get_nets -quiet -of_objects [get_pins $pin_name]]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    return [dict keys $drivers]
}

# Passes of upsizing under an aim; returns the number of cells changed. Fill is taken out at the
# first candidate and placed again at the end.
proc upsize_in_place {aim passes} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set changed 0
    set row_cells {}
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set count 0
        set tried 0
        foreach cell_name [upsize_drivers $aim] {
            set cell [get_cells $cell_name]
            set candidates [upsize_candidates [get_property $cell ref_name]]
            if {$candidates eq {}} continue
            if {$row_cells eq {}} {
                set fill_before [upsize_fill_count $block]
                remove_fillers
                set row_cells [upsize_row_index $block]
            }
            incr tried
            set inst [sta::sta_to_db_inst $cell]
            foreach candidate $candidates {
                set master [$db findMaster $candidate]
                set fault [upsize_fault $inst $master $row_cells]
                if {$fault eq ""} {
                    puts "upsize: $cell_name [[$inst getMaster] getName] -> $candidate"
                    replace_cell $cell $candidate
                    incr count
                    break
                }
                puts "upsize: $cell_name not $candidate: $fault"
            }
        }
        puts "upsize: pass $pass, $tried drivers of pins over $aim ps with stronger cells, $count changed"
        incr changed $count
        if {$count == 0} break
    }
    if {$row_cells ne {}} {
        filler_placement $::env(FILL_CELLS)
        global_connect
        check_placement
        # A second filler_placement in one session placed none (seen in a trial), so the count
        # is checked: the wider cells take only a few sites.
        set fill_after [upsize_fill_count $block]
        puts "upsize: fill cells $fill_before before, $fill_after after"
        if {$fill_after < 0.99 * $fill_before} {
            error "upsize: fill placed again is short: $fill_after of $fill_before cells"
        }
    }
    return $changed
}
