# Threshold-voltage swaps for the slew that is left after the ECO's route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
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
    set_max_transition $aim [current_design]
    tee -quiet -variable report {report_check_types -max_slew -violators -corner slow -digits 2}
    set drivers {}
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
        set net [get_nets -quiet -of_objects [get_pins $pin_name]]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    set count 0
    foreach cell_name [dict keys $drivers] {
        set cell [get_cells $cell_name]
        set master [faster_master [get_property $cell ref_name]]
        if {$master eq ""} continue
        replace_cell $cell $master
        incr count
    }
    puts "swap: pass $pass, [dict size $drivers] drivers over $aim ps, $count swapped"
    incr swapped $count
    if {$count == 0} break
}
set_max_transition $limit [current_design]
puts "swap: cells swapped $swapped"
report_check_types -max_slew -violators -corner slow
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
