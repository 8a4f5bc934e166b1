# B0's second-round edit: a stronger driver where one of its kind brings its loads under the
# aim, and a buffer at the driver where none does
#
# flow/eco2.tcl, A0's second-round edit, gives each driver whose loads are over the aim the
# weakest stronger cell of its kind that brings them under it, with the extracted wire. In B0's
# second round 11 of 56 such drivers had no stronger cell of their kind (OAI22x1, XNOR2x2,
# AOI21x1, OA21x2 and the like), and the loads of 4 of them stayed over 90 ps (run 030). Such a
# driver here gets a buffer at its own place: the buffer takes over the driver's net, with its
# extracted wire and every load, and the driver drives only the buffer. The extracted wire names
# the driver's output pin, so the buffer is measured with the two instances' names swapped (see
# below). The weakest buffer of the
# driver's flavour that brings the loads under the aim and leaves the driver's setup slack at
# least B0's setup margin is taken. On u_array/block[2].u_block/_6281_ a BUFx6f so placed took
# its four loads from 95.1 ps to 21.1 ps and its setup slack from +85.8 ps to +92.2 ps (run 030,
# scratch). The repeated lines of flow/eco2.tcl stay apart from it, since that file is among A0's
# hashed inputs.

source $::env(LANNER_FLOW)/eco_start.tcl

source $::env(LANNER_FLOW)/eco_upsize.tcl

set limit $::env(LANNER_SWAP_LIMIT)
set aim [expr {$limit * (1.0 - $::env(LANNER_SWAP_MARGIN) / 100.0)}]
set setup_margin $::env(LANNER_ECO_SETUP_MARGIN)
proc worst_load_slew {cell} {
    set worst 0.0
    foreach driver [get_pins -of_objects $cell -filter "direction==output"] {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
            set worst [expr {max($worst, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
        }
    }
    return $worst
}

# Buffers of a flavour, weakest first, that may be used
proc buffer_candidates {flavour} {
    set found {}
    foreach cell [get_lib_cells -quiet */BUFx*${flavour}] {
        if {[get_property $cell dont_use]} continue
        set name [get_name $cell]
        if {![regexp "^BUFx(\[0-9\]+)(f?)${flavour}\$" $name -> drive fast]} continue
        lappend found [list $drive $fast $name]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -unique -index 2 $found]] {lindex $entry 2}]
}

# The extracted values again for every net: an edit outside the resizer (replace_cell here)
# leaves the estimator with changes that it has not seen, and the resizer's next edit
# (insert_buffer) then stops with EST-0104, as flow/eco_start.tcl notes for the repair.
proc read_extracted {} {
    estimate_parasitics -placement
    read_spef -corner slow $::env(LANNER_ECO_SPEF_SLOW)
    read_spef -corner fast $::env(LANNER_ECO_SPEF_FAST)
}

# Stronger cells of the drivers' own kinds, as flow/eco2.tcl gives them
set drivers [upsize_drivers $aim]
set upsized 0
set unbuffered {}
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
    if {$chosen ne ""} {
        puts "b0: $cell_name $from -> $chosen, worst load [format %.1f $before] -> [format %.1f $after] ps"
        incr upsized
        continue
    }
    replace_cell $cell $from
    lappend unbuffered $cell_name $before
}

# A buffer at the driver, for a driver with one output and no stronger cell of its kind. The
# weakest buffer goes in, and takes a stronger cell until it is enough. A buffer that is not
# enough goes again by hand: the resizer's remove_buffers, given one buffer, took out the
# buffers of the whole fanout tree behind it in a trial (run 030, scratch).
set buffered 0
set left {}
set swapped {}
set index 0
foreach {cell_name before} $unbuffered {
    set cell [get_cells $cell_name]
    set from [get_property $cell ref_name]
    set outputs [get_pins -of_objects $cell -filter "direction==output"]
    if {[llength $outputs] != 1 || ![regexp {(_ASAP7_75t_\w+)$} $from -> flavour]} {
        puts "b0: $cell_name ($from, [format %.1f $before] ps): no stronger cell, and no buffer for it"
        lappend left $cell_name
        continue
    }
    read_extracted
    set output [lindex $outputs 0]
    set net_name [get_full_name [get_nets -of_objects $output]]
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                       [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set candidates [buffer_candidates $flavour]
    set slack_before [get_property $output slack_max]
    incr index
    insert_buffer -net $net_name -buffer_cell [lindex $candidates 0] -location $location \
        -buffer_name b0_buffer_$index -net_name b0_net_$index
    # The buffer drives the driver's old net, with every load
    set buffer_pin [get_pins -of_objects [get_nets $net_name] -filter "direction==output"]
    set buffer_cell [get_cells -of_objects $buffer_pin]
    # The old net's extracted wire starts at the driver's output pin, which is no longer on it, so
    # the timer read the net without it: a BUFx4 so chosen for u_overflow/_28945_ (AND2x6) was
    # measured at 83.2 ps, and its loads were at 111.6 ps once routed (run 031). While the buffer
    # is measured, it takes the driver's name and the driver a name of its own; the output pins
    # have the same name, so the extracted wire, read again, starts at the buffer's output, which
    # stands at the driver's place. The names go back after the last buffer.
    set driver_inst [sta::sta_to_db_inst $cell]
    set buffer_inst [sta::sta_to_db_inst $buffer_cell]
    set buffer_name [$buffer_inst getName]
    set driver_name [$driver_inst getName]
    set buffer_full [get_full_name $buffer_cell]
    if {[get_property $output lib_pin_name] ne [get_property $buffer_pin lib_pin_name]} {
        error "b0: $cell_name drives from [get_property $output lib_pin_name], the buffer from\
            [get_property $buffer_pin lib_pin_name]"
    }
    if {![$driver_inst rename b0_driver_$index] || ![$buffer_inst rename $driver_name]} {
        error "b0: the names of $cell_name and $buffer_name could not be swapped"
    }
    read_extracted
    set buffer ""
    foreach master $candidates {
        replace_cell $buffer_cell $master
        set after [worst_load_slew $buffer_cell]
        set slack [get_property $output slack_max]
        if {$after < $aim && [worst_load_slew $cell] < $aim
            && $slack >= min($setup_margin, $slack_before)} {
            set buffer $master
            break
        }
    }
    if {$buffer eq ""} {
        if {![$buffer_inst rename $buffer_name] || ![$driver_inst rename $driver_name]} {
            error "b0: the names of $cell_name and $buffer_name could not be swapped back"
        }
        set short [get_full_name [get_nets -of_objects $output]]
        disconnect_pin $short $output
        delete_instance [get_full_name $buffer_cell]
        delete_net $short
        connect_pin $net_name $output
        puts "b0: $cell_name ($from, [format %.1f $before] ps): neither a stronger cell nor a buffer reaches $aim ps"
        lappend left $cell_name
        continue
    }
    lappend swapped $driver_inst $driver_name $buffer_inst $buffer_name
    puts "b0: $cell_name ($from) buffered by $buffer_full ($buffer), worst load\
        [format %.1f $before] -> [format %.1f $after] ps, setup slack [format %.1f $slack_before] ->\
        [format %.1f $slack] ps"
    incr buffered
}
# Names back. The timer keeps the extracted wires that it read, which belong to the pins, not
# to their names.
foreach {driver_inst driver_name buffer_inst buffer_name} $swapped {
    if {![$buffer_inst rename $buffer_name] || ![$driver_inst rename $driver_name]} {
        error "b0: the names of $driver_name and $buffer_name could not be swapped back"
    }
}
set_max_transition $limit [current_design]
puts "b0: drivers over $aim ps [llength $drivers], upsized $upsized, buffered $buffered, left [llength $left]"
report_check_types -max_slew -violators -corner slow
report_worst_slack -max
report_worst_slack -min

source $::env(LANNER_FLOW)/eco_place.tcl

# A held wire over a changed cell can leave its pins without access (flow/eco_wires_over.tcl)
source $::env(LANNER_FLOW)/eco_wires_over.tcl
wires_over_changed $block $eco_cells

orfs_write_db $::env(RESULTS_DIR)/6_0_edited.odb
