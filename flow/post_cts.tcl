# After the clock tree: SRAM clock pins onto the register tree, SDC again, timing repair

set block [ord::get_db_block]

# Gated trees built again by place (gated_leaves.tcl), then legalised
source $::env(LANNER_FLOW)/gated_leaves.tcl
lanner_rebuild_gated_trees $block
detailed_placement

# Leaf nets
# A leaf is the output net of a clock buffer that drives flop clock pins. Only leaves that reach
# the clock port through buffers alone count, since the SRAMs are clocked without a gate.
proc ungated {net} {
    while {![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

proc clock_leaves {block} {
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match *DFF* [[$inst getMaster] getName]] && ![string match SDF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] && [ungated $net]} {
                dict set leaves [$net getName] [list [$iterm getInst] $net]
            }
        }
    }
    return [dict values $leaves]
}

# SRAM clock pins
# Each SRAM gets a buffer of its own beside its clock pins, driven from the net above a leaf, so
# that its two 25 fF pins reach the clock at the level of the flops without loading the leaf. We
# take the net whose driver lies nearest to the SRAM's pins, since that wire is the one the new
# buffer adds. Choosing by the nearest leaf buffer instead hung three flow-state SRAMs on a net
# driven from across the die, which left them 175 ps later than the ports' reference at SS and
# their read addresses 28 ps short of hold at FF (run 034).
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set leaves [clock_leaves $block]
if {![llength $leaves]} {
    utl::error FLW 721 "Clock tree: no ungated leaf net found for the SRAM clock pins."
}
set sram_pins {}
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name
    dict lappend sram_pins $inst_name $pin_name
}
dict for {inst_name pin_names} $sram_pins {
    set inst [$block findInst $inst_name]
    set box [[$inst findITerm [lindex $pin_names 0]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf buffer net
        set parent [net_driver [[$buffer findITerm A] getNet]]
        if {$parent eq ""} {
            set parent $buffer
        }
        lassign [$parent getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    set name [string map {/ _ \\ "" [ "" ] "" . _} $inst_name]
    set driver [odb::dbInst_create $block [$best getMaster] clkbuf_sram_$name]
    set clock_net [odb::dbNet_create $block clknet_sram_$name]
    $clock_net setSigType CLOCK
    [$driver findITerm A] connect [[$best findITerm A] getNet]
    [$driver findITerm Y] connect $clock_net
    foreach pin_name $pin_names {
        [$inst findITerm $pin_name] connect $clock_net
    }
    set macro_box [$inst getBBox]
    set side [expr {$x > ([$macro_box xMin] + [$macro_box xMax]) / 2 ? 1 : -1}]
    $driver setLocation [expr {$x + $side * [$block getDbUnitsPerMicron]}] $y
    $driver setPlacementStatus PLACED
    utl::info FLW 722 [format "Clock tree: %s clocked by %s beside it, from %s, whose driver is %.1f um away." \
        $inst_name [$driver getName] [[[$best findITerm A] getNet] getName] \
        [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}
global_connect

# Constraints
# The SDC is read again now that the tree is built, so that at_mean_arrival puts the port
# budgets on the registers' mean clock arrival. scan_en is left free here, so that hold repair
# also sees the shift paths into the scan flops and scan_en's own paths, whose hold sign-off
# checks in shift mode with the same minimum input delay (0) and hold uncertainty. scan_en
# switches only in shift mode, whose 10 ns clock and 4 ns input delay sign-off times its setup
# at; the functional mode holds it at 0. So its setup is not timed at the functional clock.
set ::clock_tree_built 1
set ::env(LANNER_SCAN_FREE) 1
unset_case_analysis [get_ports scan_en]
source $::env(LANNER_FUNC_SDC)
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]

# Timing repair
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
