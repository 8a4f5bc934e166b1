# Second round of the timing ECO: stronger drivers for the pins that are still over the slew
# limit after the first round's route and swaps

source $::env(LANNER_FLOW)/eco_start.tcl

# repair_design leaves such a net alone (run 022: "Found 1 slew violations", no cell changed),
# since it judges a buffer from the placement's Steiner estimate, which misses the route's
# detour (27 fF of wire). The swaps have already given these drivers the fastest flavour, so
# each one takes the next drive strength of its kind in the same flavour.
proc stronger_master {name} {
    if {![regexp {^(BUFx|INVx)([0-9]+)(f?)(_ASAP7_75t_\w+)$} $name -> kind drive fast flavour]} {
        return ""
    }
    foreach next {2 3 4 5 6 8 10 11 12 13 16 24} {
        if {$next <= $drive} continue
        foreach suffix {f ""} {
            set candidate $kind$next$suffix$flavour
            set cell [get_lib_cells -quiet */$candidate]
            if {$cell ne "" && ![get_property [lindex $cell 0] dont_use]} {
                return $candidate
            }
        }
    }
    return ""
}

set limit $::env(LANNER_SWAP_LIMIT)
set_max_transition $limit [current_design]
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
set upsized 0
foreach cell_name [dict keys $drivers] {
    set cell [get_cells $cell_name]
    set from [get_property $cell ref_name]
    set master [stronger_master $from]
    if {$master eq ""} {
        puts "eco2: no stronger cell for $cell_name ($from)"
        continue
    }
    replace_cell $cell $master
    puts "eco2: $cell_name $from -> $master"
    incr upsized
}
puts "eco2: drivers over $limit ps [dict size $drivers], upsized $upsized"
report_check_types -max_slew -violators -corner slow
report_worst_slack -max
report_worst_slack -min

source $::env(LANNER_FLOW)/eco_place.tcl

orfs_write_db $::env(RESULTS_DIR)/6_0_edited.odb
