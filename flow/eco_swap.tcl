# Threshold-voltage swaps, and stronger drivers in place, for the slew and setup that are left
# after the ECO's route. No wire changes.

source $::env(LANNER_FLOW)/eco_upsize.tcl

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_route.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics
# read_spef only annotates, so the router's patches stay in the database written below.
read_spef -corner slow $::env(LANNER_SWAP_SPEF_SLOW)
read_spef -corner fast $::env(LANNER_SWAP_SPEF_FAST)
puts "swap: before"
report_worst_slack -max
report_worst_slack -min

# Faster flavours
# The R, L and SL views of a cell differ only in their implant layers, so a swap keeps the
# outline, the pins and every wire.
proc faster_master {name} {
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $name]} {
            set master [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
            if {$master ne "NULL"} {
                return [$master getName]
            }
        }
    }
    return ""
}

# Swaps
# Each pass takes the pins over the aim at the slow corner, and speeds up their drivers by one
# flavour. The aim lies under the SDC's data limit (LANNER_SWAP_LIMIT), because sign-off's
# extraction differs a little.
set limit $::env(LANNER_SWAP_LIMIT)
set aim [expr {$limit * (1.0 - $::env(LANNER_SWAP_MARGIN) / 100.0)}]
set swapped 0
for {set pass 1} {$pass <= 2} {incr pass} {
    set drivers [upsize_drivers $aim]
    set count 0
    foreach cell_name $drivers {
        set cell [get_cells $cell_name]
        set master [faster_master [get_property $cell ref_name]]
        if {$master eq ""} continue
        replace_cell $cell $master
        incr count
    }
    puts "swap: pass $pass, [llength $drivers] drivers over $aim ps, $count swapped"
    incr swapped $count
    if {$count == 0} break
}
puts "swap: cells swapped $swapped"

# Drive strength
# A driver with the fastest flavour that still leaves pins over the aim takes a stronger cell
# in place where every wire can stay (flow/eco_upsize.tcl).
set upsized [upsize_in_place $aim $::env(LANNER_SWAP_UPSIZE_PASSES)]
puts "swap: cells upsized in place $upsized"
set_max_transition $limit [current_design]
report_check_types -max_slew -violators -corner slow
report_worst_slack -max
report_worst_slack -min
report_tns

# Setup
# The route gives its own detours, so the slack after it can fall short of the edit step's
# estimate (run 022: +10.76 ps before the route, -40.36 ps after it). Each pass takes the
# paths under the setup aim at SS and speeds every cell on them up by one flavour. A cell
# whose swap leaves a path under the hold aim at FF or SS goes back to its flavour.
# repair_timing's own swap move stopped with a crash in the global router's callback on a
# database without global routes, so the swaps are made here.
proc path_cells {path_ends} {
    set cells [dict create]
    foreach path_end $path_ends {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell ne ""} {
                dict set cells [get_full_name $cell] 1
            }
        }
    }
    return [dict keys $cells]
}

set setup_aim $::env(LANNER_SWAP_SETUP_MARGIN)
set hold_aim  $::env(LANNER_SWAP_HOLD_MARGIN)
set flavour [dict create]
for {set pass 1} {$pass <= $::env(LANNER_SWAP_SETUP_PASSES)} {incr pass} {
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count 10000 \
        -endpoint_path_count 1 -slack_max $setup_aim]
    set count 0
    foreach cell_name [path_cells $ends] {
        set cell [get_cells $cell_name]
        set from [get_property $cell ref_name]
        set master [faster_master $from]
        if {$master eq ""} continue
        if {![dict exists $flavour $cell_name]} {
            dict set flavour $cell_name $from
        }
        replace_cell $cell $master
        incr count
    }
    puts "swap: setup pass $pass, [llength $ends] endpoints under $setup_aim ps, $count swapped"
    if {$count == 0} break
}

set reverted 0
foreach corner {fast slow} {
    set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 10000 \
        -endpoint_path_count 1 -slack_max $hold_aim]
    foreach cell_name [path_cells $ends] {
        if {[dict exists $flavour $cell_name]} {
            replace_cell [get_cells $cell_name] [dict get $flavour $cell_name]
            dict unset flavour $cell_name
            incr reverted
        }
    }
}
puts "swap: setup swaps kept [dict size $flavour], taken back for hold $reverted"
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
