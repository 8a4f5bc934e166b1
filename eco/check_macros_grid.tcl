# SRAM places and supply wires of B0's final database against A0's

proc open_block {path} {
    if {![file readable $path]} {
        error "check_macros_grid: no database at $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    if {$block eq "NULL"} {
        error "check_macros_grid: $path holds no block"
    }
    return $block
}

# Every macro instance: master, origin, orientation and status
proc macros {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $found
}

# Every shape of each supply net: special wires and vias, and the block pins
proc supply_shapes {block} {
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        set shapes {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
                    lappend shapes [list via $via [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                } else {
                    lappend shapes [list [[$box getTechLayer] getName] [$box getWireShapeType] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend shapes [list pin [$bterm getName] [[$box getTechLayer] getName] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        dict set found [$net getName] [lsort $shapes]
    }
    return $found
}

# Items of one list that the other lacks, counted with their repeats
proc missing {from other} {
    set counts {}
    foreach item $other {
        dict incr counts $item
    }
    set lacking {}
    foreach item $from {
        if {[dict exists $counts $item] && [dict get $counts $item] > 0} {
            dict incr counts $item -1
        } else {
            lappend lacking $item
        }
    }
    return $lacking
}

set start [open_block $::env(LANNER_START)]
set final [open_block $::env(LANNER_FINAL)]
set failures 0

# SRAMs
set start_macros [macros $start]
set final_macros [macros $final]
if {![dict size $start_macros]} {
    error "check_macros_grid: no macro in $::env(LANNER_START)"
}
dict for {name place} $start_macros {
    if {![dict exists $final_macros $name]} {
        puts "check_macros_grid: FAIL macro $name is missing"
        incr failures
    } elseif {[dict get $final_macros $name] ne $place} {
        puts "check_macros_grid: FAIL macro $name was $place, is [dict get $final_macros $name]"
        incr failures
    }
}
foreach name [dict keys $final_macros] {
    if {![dict exists $start_macros $name]} {
        puts "check_macros_grid: FAIL macro $name is new"
        incr failures
    }
}
puts "check_macros_grid: [dict size $start_macros] macros compared"

# Supply wires
set start_shapes [supply_shapes $start]
set final_shapes [supply_shapes $final]
if {![dict size $start_shapes]} {
    error "check_macros_grid: no supply net in $::env(LANNER_START)"
}
foreach net [lsort -unique [concat [dict keys $start_shapes] [dict keys $final_shapes]]] {
    set before [expr {[dict exists $start_shapes $net] ? [dict get $start_shapes $net] : {}}]
    set after  [expr {[dict exists $final_shapes $net] ? [dict get $final_shapes $net] : {}}]
    if {$before eq $after} {
        puts "check_macros_grid: $net, [llength $before] shapes unchanged"
        continue
    }
    set gone  [missing $before $after]
    set added [missing $after $before]
    puts "check_macros_grid: FAIL $net, [llength $gone] of [llength $before] shapes gone and [llength $added] new"
    foreach shape [lrange $gone 0 4] {
        puts "    gone: $shape"
    }
    foreach shape [lrange $added 0 4] {
        puts "    new:  $shape"
    }
    incr failures
}

if {$failures} {
    puts "check_macros_grid: FAIL, $failures differences"
    exit 1
}
puts "check_macros_grid: PASS"
