# Hand-off views of a final database: LEF abstract, Liberty of one corner, or SDC of one mode

set view $::env(LANNER_VIEW)
set out  $::env(LANNER_OUT)
file mkdir $out

# One corner a session: with several loaded, a fast view gets the slow clock-to-output.
if {$view ne "abstract"} {
    set corner $::env(LANNER_CORNER)
    foreach lib [expr {$corner eq "FF" ? $::env(FAST_LIB_FILES) : $::env(SLOW_LIB_FILES)}] {
        read_liberty $lib
    }
}
read_db $::env(LANNER_ODB)

if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $out/lanner_pifo.lef
    exit
}

read_spef $::env(LANNER_SPEF)
set ::clock_tree_built 1

if {$view eq "liberty"} {
    # write_timing_model counts the ports' driving cell into every arc, so the model is taken
    # from the functional SDC without it. It sets port delays, loads and derates aside itself.
    rename set_driving_cell ""
    proc set_driving_cell {args} {}
    # scan_en is left free (LANNER_SCAN_FREE), so the model has its setup and hold arcs to clk,
    # which the chip needs to time the switch between shift and capture, and the scan ports' arcs.
    set ::env(LANNER_SCAN_FREE) 1
    read_sdc $::env(LANNER_SDC)
    write_timing_model -library_name lanner_pifo_$corner -cell_name lanner_pifo $out/lanner_pifo_$corner.lib
} elseif {$view eq "sdc"} {
    read_sdc $::env(LANNER_SDC)
    write_sdc $out/lanner_pifo_$::env(LANNER_MODE).sdc
} else {
    error "views: no view named $view"
}
