# Second round of the timing ECO: stronger drivers for the pins that are still over the slew
# aim after the first round's route and swaps

source $::env(LANNER_FLOW)/eco_start.tcl

source $::env(LANNER_FLOW)/eco_upsize.tcl

# Clock buffers far from their flip-flops
# Sign-off holds a register's clock pin to 60 ps at TT, which the SDC's 90 ps at SS does not
# cover. A tree buffer that placement left far from its flip-flops (run 032: 20 um away, 77.7 ps
# at SS) moves to their middle, and is the only cell left unlocked while the detailed placer makes
# that legal. The held route then routes its two nets again.
set clock_aim [expr {60.0 * (1.0 - $::env(LANNER_SWAP_MARGIN) / 100.0)}]
set far_buffers {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $clock_aim} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    dict set far_buffers [get_full_name [get_cells -of_objects $driver]] [get_nets -of_objects $pin]
}
set moved_buffers {}
dict for {name net} $far_buffers {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set x 0
    set y 0
    set sinks 0
    foreach iterm [[sta::sta_to_db_net $net] getITerms] {
        if {[$iterm getInst] eq $inst} continue
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr sinks
    }
    set master [$inst getMaster]
    set from [$inst getLocation]
    $inst setLocation [expr {$x / $sinks - [$master getWidth] / 2}] [expr {$y / $sinks - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend moved_buffers $inst
    puts "eco2: clock buffer $name moved from $from to [$inst getLocation], $sinks sinks"
}
if {[llength $moved_buffers] > 0} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved_buffers $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $moved_buffers {
        puts "eco2: clock buffer [$inst getName] placed at [$inst getLocation]"
    }
}

# repair_design leaves such a net alone (run 022: "Found 1 slew violations", no cell changed),
# since it judges a buffer from the placement's Steiner estimate, which misses the route's
# detour (27 fF of wire). The swaps have already given these drivers the fastest flavour, so
# each one takes the weakest stronger cell of its kind and flavour that brings every load of
# its net under the swaps' aim with the extracted wire, and the detailed placer finds it room.
# Every signal net is then routed again (Makefile, eco2-route).
set limit $::env(LANNER_SWAP_LIMIT)
set aim [expr {$limit * (1.0 - $::env(LANNER_SWAP_MARGIN) / 100.0)}]
proc worst_load_slew {cell} {
    set worst 0.0
    foreach driver [get_pins -of_objects $cell -filter "direction==output"] {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
            set worst [expr {max($worst, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
        }
    }
    return $worst
}
set drivers [upsize_drivers $aim]
set upsized 0
foreach cell_name $drivers {
    set cell [get_cells $cell_name]
    set from [get_property $cell ref_name]
    set before [worst_load_slew $cell]
    set chosen ""
    set candidates [upsize_candidates $from]

    # A hold buffer (HB) that repair used for slew has no stronger cell of its kind, so plain
    # buffers of its flavour are tried, weakest first.
    if {[regexp {^HB\w+(_ASAP7_75t_\w+)$} $from -> flavour]} {
        set candidates [concat BUFx2$flavour [upsize_candidates BUFx2$flavour]]
    }
    foreach master $candidates {
        replace_cell $cell $master
        set after [worst_load_slew $cell]
        if {$after < $aim} {
            set chosen $master
            break
        }
    }
    if {$chosen eq ""} {
        replace_cell $cell $from
        puts "eco2: $cell_name ($from, [format %.1f $before] ps): no stronger cell reaches $aim ps"
        continue
    }
    puts "eco2: $cell_name $from -> $chosen, worst load [format %.1f $before] -> [format %.1f $after] ps"
    incr upsized
}
set_max_transition $limit [current_design]
puts "eco2: drivers over $aim ps [llength $drivers], upsized $upsized"
report_check_types -max_slew -violators -corner slow
report_worst_slack -max
report_worst_slack -min

source $::env(LANNER_FLOW)/eco_place.tcl

# A held wire over a changed cell can leave its pins without access (flow/eco_wires_over.tcl)
source $::env(LANNER_FLOW)/eco_wires_over.tcl
wires_over_changed $block $eco_cells

orfs_write_db $::env(RESULTS_DIR)/6_0_edited.odb
