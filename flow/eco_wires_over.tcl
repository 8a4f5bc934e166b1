# Signal nets with a wire over given cells
#
# A held wire on M1 to M3 over a new, moved or resized cell can leave that cell's pins without
# access. The router reads a held wire as fixed, so it neither moves such a wire nor clears the
# fault: run 031's route had shorts at a moved or new cell's pin, and in run 033 the route of A0's
# second round stayed at 34 markers around two moved clock buffers. wires_over_cells returns, as
# a list of net and instance names, each signal net that has a wire or via on M1 to M3 over the
# outline of one of the instances given, other than the nets named in the dictionary skip.
# wires_over_changed, in a second round's edit after flow/eco_place.tcl, takes the wire off each
# such net over a cell that the edit added, moved or gave another master ($eco_cells of
# flow/eco_start.tcl), so that the route routes it again on its guides.

proc wires_over_cells {block insts skip} {
    set tech [ord::get_db_tech]
    set pin_layers [lmap name {M1 M2 M3} {$tech findLayer $name}]
    set cells {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
    }
    set found {}
    if {$cells eq {}} {
        return $found
    }
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $skip [$net getName]]} continue
        $itr begin [$net getWire]
        set hit ""
        while {$hit eq "" && [$itr getNextPath $path]} {
            while {[$itr getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set layers [list [$via getBottomLayer] [$via getTopLayer]]
                } else {
                    set layers [list [$shape getTechLayer]]
                }
                if {[llength [lmap layer $layers {expr {$layer in $pin_layers ? 1 : [continue]}}]] == 0} continue
                foreach cell $cells {
                    lassign $cell cx0 cy0 cx1 cy1 name
                    if {[$shape xMax] > $cx0 && [$shape xMin] < $cx1 && [$shape yMax] > $cy0
                        && [$shape yMin] < $cy1} {
                        set hit $name
                        break
                    }
                }
                if {$hit ne ""} break
            }
        }
        if {$hit ne ""} {
            lappend found [$net getName] $hit
        }
    }
    return $found
}

proc wires_over_changed {block eco_cells} {
    set changed {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set name [$inst getName]
        if {[dict exists $eco_cells $name]} {
            lassign [dict get $eco_cells $name] master location orient
            if {$master eq [[$inst getMaster] getName] && [$inst getLocation] eq $location
                && [$inst getOrient] eq $orient} continue
        }
        lappend changed $inst
    }
    set over 0
    foreach {name cell} [wires_over_cells $block $changed {}] {
        set net [$block findNet $name]
        if {[llength [$net getGuides]] == 0} {
            error "eco: $name has a wire over $cell and no guide"
        }
        odb::dbWire_destroy [$net getWire]
        incr over
        puts "eco: $name has a wire over $cell, routed again"
    }
    puts "eco: changed cells [llength $changed], nets with a wire over them routed again $over"
}
