# Clock report on a database of the flow, to judge a clock tree before the detailed route
#
# Sign-off holds flop clock pins to 60 ps of slew at TT and the registers on port paths to 5% of
# the period (55.6 ps) around their mean clock arrival at every corner. The flow has the slow and
# fast corners only, so this reads the slow corner's slew against the second round's 57 ps
# (flow/eco2.tcl), every clock-net input pin against the SDC's 90 ps for clock paths, and the port
# registers' spread at the slow corner, with the parasitics of the
# stage (global routing where it has run). It prints figures and judges nothing.
#
# LANNER_ODB, LANNER_SDC: files in the results folder; LANNER_PARASITICS: placement or
# global_routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LANNER_ODB) $::env(LANNER_SDC)
estimate_parasitics -$::env(LANNER_PARASITICS)
report_worst_slack -max

set block [ord::get_db_block]
set slew_limit 57.0

proc clock_report_sequential {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[[$inst getMaster] isBlock] || [string match *DFF* $master] ||
                  [string match SDF* $master] || [string match ICG* $master]}]
}

proc clock_report_pin {inst} {
    return [get_pins -quiet "[$inst getName]/CLK"]
}

# Flop clock pins over the slew limit
set flops 0
set over {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *DFF* $master] && ![string match SDF* $master]} continue
    incr flops
    set slew [get_property [clock_report_pin $inst] slew_max_rise]
    if {$slew > $slew_limit} {
        lappend over [list $slew [$inst getName]]
    }
}
set over [lsort -real -decreasing -index 0 $over]
puts [format "clock_report pins: %d flops, %d over %.0f ps at the slow corner" $flops [llength $over] $slew_limit]
foreach item [lrange $over 0 9] {
    puts [format "clock_report pin: %.1f ps %s" {*}$item]
}

# Every input pin on a clock net, against the SDC's 90 ps for clock paths
set clock_over {}
set clock_pins 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {![llength $pin]} continue
        incr clock_pins
        set slew [get_property $pin slew_max_rise]
        if {[string is double -strict $slew] && $slew > 90.0} {
            lappend clock_over [list $slew [get_full_name $pin]]
        }
    }
}
set clock_over [lsort -real -decreasing -index 0 $clock_over]
puts [format "clock_report nets: %d input pins on clock nets, %d over 90 ps at the slow corner" $clock_pins [llength $clock_over]]
foreach item [lrange $clock_over 0 9] {
    puts [format "clock_report net pin: %.1f ps %s" {*}$item]
}

# Registers on port paths: reached from an input (clk and scan_en aside) or reaching an output
# through combinational cells only. A walk from the given nets, forwards through the loads or
# backwards through the drivers, stops at sequential cells and keeps those with a CLK pin other
# than the clock gates (the SRAMs have none).
proc clock_report_walk {queue forward} {
    set registers {}
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {$forward ? [$iterm getIoType] ne "INPUT" : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[clock_report_sequential $inst]} {
                if {[llength [clock_report_pin $inst]] && ![string match ICG* [[$inst getMaster] getName]]} {
                    dict set registers [$inst getName] $inst
                }
                continue
            }
            foreach next [$inst getITerms] {
                if {$forward ? [$next isOutputSignal] : [$next getIoType] eq "INPUT"} {
                    lappend queue [$next getNet]
                }
            }
        }
    }
    return $registers
}

set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {clk scan_en}} {
        lappend inputs [$bterm getNet]
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
        lappend outputs [$bterm getNet]
    }
}
set registers [dict merge [clock_report_walk $inputs 1] [clock_report_walk $outputs 0]]
set arrivals {}
dict for {name inst} $registers {
    set arrival [get_property [clock_report_pin $inst] arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "clock_report: no clock arrival at $name/CLK"
    }
    lappend arrivals [list $arrival $name]
}
if {![llength $arrivals]} {
    error "clock_report: no register on a port path"
}
set mean [expr {[tcl::mathop::+ {*}[lmap a $arrivals {lindex $a 0}]] / [llength $arrivals]}]
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] early early_name
lassign [lindex $arrivals end] late late_name
puts [format "clock_report ports: %d registers, mean %.1f ps, earliest %.1f ps (%s), latest %.1f ps (%s), widest from the mean %.1f ps" \
    [llength $arrivals] $mean $early $early_name $late $late_name [expr {max($mean - $early, $late - $mean)}]]
