# Edited cells legalized around the locked ones, and their nets given new guides

# Footprints
# A swap between threshold-voltage flavours keeps the outline and the shapes on the metal and
# cut layers, so such a cell stays where it is and its wires stay as they are. The flavours
# differ only in their implant obstructions (RVTN, LVTN and the like), which are left out.
proc footprint {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [$box getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} continue
        lappend shapes [list obstruction $layer \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $shapes]
}

set db [ord::get_db]
set added 0
set resized 0
set same_footprint 0
set reshaped {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $eco_cells $name]} {
        incr added
        continue
    }
    set master [lindex [dict get $eco_cells $name] 0]
    if {$master eq [[$inst getMaster] getName]} continue
    incr resized
    if {[footprint [$db findMaster $master]] eq [footprint [$inst getMaster]]} {
        incr same_footprint
    } else {
        dict set reshaped $name 1
    }
}
set placed [dict size $eco_cells]
set removed 0
dict for {name record} $eco_cells {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}

# Legalization
# New cells and cells with a new outline may move. Every other placed cell is locked while the
# detailed placer runs, and released after it.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $eco_cells $name] || [dict exists $reshaped $name]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again
# A net is routed again when it lost or gained a pin, or when one of its cells is new, has a
# new outline or moved.
set moved 0
set reroute {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_cells $name]} {
        lassign [dict get $eco_cells $name] master location orient
        set shifted [expr {[$inst getLocation] ne $location || [$inst getOrient] ne $orient}]
        if {$shifted} {
            incr moved
        }
        if {!$shifted && ![dict exists $reshaped $name]} continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set reroute [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $eco_nets $name] || [dict get $eco_nets $name] ne [net_pins $net]} {
        dict set reroute $name 1
    }
}
foreach name [dict keys $reroute] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: cells added $added"
puts "eco: cells removed $removed"
puts "eco: cells resized $resized ($same_footprint kept their footprint)"
puts [format "eco: cells moved %d of %d placed (%.2f%%)" $moved $placed [expr {100.0 * $moved / $placed}]]
puts "eco: nets rerouted [dict size $reroute]"

# A guide over capacity only steers a net that has no wire yet, so congestion is allowed here.
global_route -end_incremental -allow_congestion -verbose
