# B0 work list: hold endpoints, slow data pins and free room by unit and region, on a routed database

set corner $::env(LANNER_CORNER)
set out    $::env(LANNER_OUT)
set libs   [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]

# Bounds in ps: hold endpoints are listed up to the first slack, and pins from the first
# transition on, which A0's data limit splits.
set slack_below 5.0
set slew_above  90.0
set slew_a0     120.0

# Design, parasitics and constraints
suppress_message STA 1212
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(LANNER_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(LANNER_SPEF)] 1]
read_spef $::env(LANNER_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(LANNER_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir [file dirname $out]

# Regions
# Band edges in um (west/middle, middle/array, array/egress), as the floorplan log gives them
# (FLW-0705): the final database keeps no region.
lassign $::env(LANNER_BANDS) middle_x0 array_x0 array_x1
puts [format "b0_work_list: bands west < %.3f, middle to %.3f, array to %.3f, egress beyond (um)" \
    $middle_x0 $array_x0 $array_x1]

proc region_of {x} {
    if {$x < $::middle_x0} { return west }
    if {$x < $::array_x0} { return middle }
    if {$x < $::array_x1} { return array }
    return egress
}

proc unit_of {name} {
    set first [lindex [split $name /] 0]
    return [expr {[string match u_* $first] ? $first : "top"}]
}

proc bin_of {x y} {
    return [list [expr {int($x / 10) * 10}] [expr {int($y / 10) * 10}]]
}

# Place of a pin: its instance's centre, or the port's first pin shape
proc place_of {pin_name} {
    set block [ord::get_db_block]
    set slash [string last / $pin_name]
    set inst "NULL"
    if {$slash > 0} {
        set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
    }
    if {$inst ne "NULL"} {
        set box [$inst getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
    }
    set bterm [$block findBTerm $pin_name]
    if {$bterm ne "NULL"} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
    }
    error "b0_work_list: no place for $pin_name"
}

# A report as text; an error in it stops the script
proc capture {args} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $args} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}

proc count {table key {amount 1}} {
    upvar 1 $table counts
    if {![dict exists $counts $key]} {
        dict set counts $key 0
    }
    dict set counts $key [expr {[dict get $counts $key] + $amount}]
}

proc print_table {title table} {
    puts "b0_work_list: $title"
    foreach key [lsort -dictionary [dict keys $table]] {
        puts [format "    %-24s %s" $key [dict get $table $key]]
    }
}

report_worst_slack -max
report_tns
regexp {worst slack min (-?[0-9.]+)} [capture report_worst_slack -min] -> worst_hold
puts "worst slack min $worst_hold"

# Hold endpoints
set text [capture report_checks -path_delay min -format end -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $slack_below]
set file [open $out.hold.tsv w]
puts $file "endpoint\tslack_ps\tx_um\ty_um\tunit\tregion"
set hold_unit {}
set hold_region {}
set hold_bins {}
set near_region {}
set listed 0
foreach line [split $text \n] {
    if {![regexp {^(\S+)(?:\s+\(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin required arrival slack]} continue
    lassign [place_of $pin] x y
    set unit [unit_of $pin]
    set region [region_of $x]
    puts $file [format "%s\t%.2f\t%.2f\t%.2f\t%s\t%s" $pin $slack $x $y $unit $region]
    incr listed
    if {$slack < 0} {
        count hold_unit $unit
        count hold_region $region
        count hold_bins [bin_of $x $y]
    } else {
        count near_region $region
    }
}
close $file
if {$worst_hold < $slack_below && $listed == 0} {
    error "b0_work_list: no endpoint read from the hold report, whose worst slack is $worst_hold ps"
}
print_table "hold endpoints below 0 ps by unit ($corner)" $hold_unit
print_table "hold endpoints below 0 ps by region ($corner)" $hold_region
print_table "hold endpoints from 0 to $slack_below ps by region ($corner)" $near_region

# Pins over the transition limit
# Clock pins are counted apart, because B0 keeps A0's clock tree.
set text [capture report_check_types -max_slew -violators]
set file [open $out.slew.tsv w]
puts $file "pin\tslew_ps\tlimit_ps\tkind\tnet\tdriver\tx_um\ty_um\tunit\tregion"
set slow_unit {}
set slow_region {}
set slow_columns {}
set slow_nets {}
set over_region {}
set clock_pins {}
foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} continue
    if {$value <= $slew_above} continue
    set sta_pin [sta::find_pin $pin]
    set kind [expr {[sta::is_clock $sta_pin] ? "clock" : "data"}]
    set net [$sta_pin net]
    if {$net eq "NULL"} {
        # A port's pin has no net of its own; its net has the port's name.
        set net [sta::find_net $pin]
    }
    set driver ""
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_driver]} {
            set driver [get_full_name $other]
        }
    }
    $pins finish
    set net [get_full_name $net]
    lassign [place_of $pin] x y
    set unit [unit_of $pin]
    set region [region_of $x]
    puts $file [format "%s\t%.2f\t%.2f\t%s\t%s\t%s\t%.2f\t%.2f\t%s\t%s" $pin $value $limit $kind $net $driver $x $y $unit $region]
    if {$kind eq "clock"} {
        count clock_pins $region
    } elseif {$value <= $slew_a0} {
        count slow_unit $unit
        count slow_region $region
        count slow_columns [lindex [bin_of $x $y] 0]
        dict set slow_nets $net 1
    } else {
        count over_region $region
    }
}
close $file
print_table "data pins from $slew_above to $slew_a0 ps by unit ($corner)" $slow_unit
print_table "data pins from $slew_above to $slew_a0 ps by region ($corner)" $slow_region
print_table "data pins from $slew_above to $slew_a0 ps by 10 um column ($corner)" $slow_columns
puts "b0_work_list: those pins lie on [dict size $slow_nets] nets"
print_table "data pins over $slew_a0 ps by region ($corner)" $over_region
print_table "clock pins over $slew_above ps by region ($corner)" $clock_pins

# Free room
# Decap and fill cells stand in every empty site of a routed database, so their area is the
# free area. A gap is a run of abutting spacers in one row, and a BUFx2 takes five sites of it.
set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set runs {}
set free {}
set used {}
set region_free {}
set region_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set key [bin_of [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu)}]]
    set region [region_of [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
    if {[$master getType] eq "CORE_SPACER"} {
        count free $key $area
        count region_free $region $area
        dict set runs [$box yMin] [$box xMin] [$box xMax]
    } elseif {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        count used $key $area
        count region_cells $region $area
    }
}

# A gap is cut at the 10 um bin edges and at the band edges, so that each bin and each band
# counts only the slots inside it.
proc add_gap {row start end} {
    set edge [expr {10 * $::dbu}]
    while {$start < $end} {
        set cut [expr {min($end, ($start / $edge + 1) * $edge)}]
        foreach band_edge [list $::middle_x0 $::array_x0 $::array_x1] {
            set band_edge [expr {round($band_edge * $::dbu)}]
            if {$band_edge > $start && $band_edge < $cut} {
                set cut $band_edge
            }
        }
        set x [expr {$start / double($::dbu)}]
        set sites [expr {int(round(($cut - $start) / double($::dbu) / $::site))}]
        uplevel 1 [list count slots [bin_of $x [expr {$row / double($::dbu)}]] [expr {$sites / 5}]]
        uplevel 1 [list count region_slots [region_of $x] [expr {$sites / 5}]]
        set start $cut
    }
}
set slots {}
set region_slots {}
dict for {row starts} $runs {
    set start ""
    foreach x0 [lsort -integer [dict keys $starts]] {
        if {$start ne "" && $x0 == $end} {
            set end [dict get $starts $x0]
            continue
        }
        if {$start ne ""} {
            add_gap $row $start $end
        }
        set start $x0
        set end [dict get $starts $x0]
    }
    if {$start ne ""} {
        add_gap $row $start $end
    }
}

set file [open $out.free.tsv w]
puts $file "x_um\ty_um\tregion\tcell_um2\tfree_um2\tbufx2_slots\thold_endpoints"
set column_free {}
set column_slots {}
foreach key [lsort -dictionary [dict keys [dict merge $used $free]]] {
    lassign $key x y
    set region [region_of [expr {$x + 5}]]
    set cells [expr {[dict exists $used $key] ? [dict get $used $key] : 0.0}]
    set area [expr {[dict exists $free $key] ? [dict get $free $key] : 0.0}]
    set gaps [expr {[dict exists $slots $key] ? [dict get $slots $key] : 0}]
    set ends [expr {[dict exists $hold_bins $key] ? [dict get $hold_bins $key] : 0}]
    puts $file [format "%d\t%d\t%s\t%.2f\t%.2f\t%d\t%d" $x $y $region $cells $area $gaps $ends]
    if {$region eq "array"} {
        count column_free $x $area
        count column_slots $x $gaps
    }
}
close $file
dict for {region cells} $region_cells {
    set area [dict get $region_free $region]
    puts [format "b0_work_list: %-6s cells %8.1f um2, free %7.1f um2 (%4.1f%% of the sites), %5d BUFx2 slots" \
        $region $cells $area [expr {100 * $area / ($cells + $area)}] [dict get $region_slots $region]]
}
foreach x [lsort -integer [dict keys $column_free]] {
    puts [format "b0_work_list: array column x %3d um, free %6.1f um2, %4d BUFx2 slots" \
        $x [dict get $column_free $x] [dict get $column_slots $x]]
}
foreach key [lsort -dictionary [dict keys $hold_bins]] {
    puts [format "b0_work_list: hold bin %-8s %3d endpoints below 0 ps, free %5.1f um2, %3d BUFx2 slots" \
        $key [dict get $hold_bins $key] [expr {[dict exists $free $key] ? [dict get $free $key] : 0.0}] \
        [expr {[dict exists $slots $key] ? [dict get $slots $key] : 0}]]
}
puts "b0_work_list: written $out.hold.tsv, $out.slew.tsv, $out.free.tsv"
