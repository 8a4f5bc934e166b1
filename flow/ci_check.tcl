# CI check of the globally placed database in one mode: constraints, SRAM placement, supplies.
# Run by 'make ci-flow' through ORFS's 'run' target. Any fault ends the run with an error.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LANNER_ODB)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set faults {}

# Constraints as committed
# The flow leaves scan_en free. Here the SDC holds it as sign-off does, and every warning that
# reading it gives (an object that matches nothing, among others) is a fault.
unset -nocomplain ::env(LANNER_SCAN_FREE)
sta::with_output_to_variable sdc_messages {
    read_sdc $::env(LANNER_SDC)
}
puts $sdc_messages
foreach line [split $sdc_messages "\n"] {
    if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $line]} {
        lappend faults "sdc: $line"
    }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

sta::with_output_to_variable setup_messages {
    check_setup -verbose
}
puts $setup_messages
foreach line [split $setup_messages "\n"] {
    if {[string trim $line] ne ""} {
        lappend faults "check_setup: $line"
    }
}

# SRAMs
# Each is fixed, upright (R0 or MY), inside the core, on the site grid with its M4 pins on
# tracks, clear of every other SRAM's keep-out, and with its pin edge away from the core edge.
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set m4_pitch 0
set m4_offset 0
foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getName] eq "M4"} {
        set m4_offset [lindex [$grid getGridPatternY 0] 0]
        set m4_pitch  [lindex [$grid getGridPatternY 0] 2]
    }
}
if {$m4_pitch == 0} {
    lappend faults "macros: no M4 track grid"
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 12} {
    lappend faults "macros: [llength $macros] SRAMs, expected 12"
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    set orientation [$inst getOrient]
    if {![$inst isFixed]} {
        lappend faults "macros: $name is [$inst getPlacementStatus], not fixed"
    }
    if {$orientation ni {R0 MY}} {
        lappend faults "macros: $name is $orientation"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macros: $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0} {
        lappend faults "macros: $name is off the site grid"
    }
    set pin [lindex [[[$inst getMaster] findMTerm "rdata_out\[0\]"] getMPins] 0]
    set shape [lindex [$pin getGeometry] 0]
    set pin_y [expr {[$box yMin] + ([$shape yMin] + [$shape yMax]) / 2}]
    if {$m4_pitch > 0 && ($pin_y - $m4_offset) % $m4_pitch != 0} {
        lappend faults "macros: pins of $name are off the M4 tracks"
    }
    set pin_edge [expr {$orientation eq "R0" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    if {$pin_edge < 4 * $halo} {
        lappend faults "macros: the pin edge of $name faces the core edge"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] + $halo && [$other_box xMin] < [$box xMax] + $halo \
                && [$box yMin] < [$other_box yMax] + $halo && [$other_box yMin] < [$box yMax] + $halo} {
            lappend faults "macros: $name is within the keep-out of [$other getName]"
        }
    }
}

# Supplies
# Every supply pin of every instance is on a net of its kind, and each grid is connected.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 20} {
                lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$unconnected > 20} {
    lappend faults "supply: [expr {$unconnected - 20}] more supply pins unconnected"
}
# Standard cells are not on their rows before detailed placement, so the grid is checked with
# the fixed instances only: SRAMs, taps and pins.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend faults "supply: check_power_grid -net $net: $message"
    }
}

# Verdict
puts "ci_check $::env(LANNER_MODE): [llength $macros] SRAMs, [llength $faults] faults"
foreach fault $faults {
    puts "FAULT $fault"
}
if {[llength $faults] > 0} {
    exit 1
}
