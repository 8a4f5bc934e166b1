# Second round of the timing ECO: stronger drivers for the pins that are still over the slew
# aim after the first round's route and swaps

source $::env(LANNER_FLOW)/eco_start.tcl

source $::env(LANNER_FLOW)/eco_upsize.tcl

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
    foreach master [upsize_candidates $from] {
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

orfs_write_db $::env(RESULTS_DIR)/6_0_edited.odb
