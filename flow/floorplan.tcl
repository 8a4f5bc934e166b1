# Floorplan: outline from the synthesized netlist, three bands from west to east, SRAMs, pins
# and the array region. ORFS sources this file twice: before the floorplan is initialized, where
# it only sets the outline, and again from post_floorplan.tcl, where it places everything else.

# ORFS sources hooks inside a procedure, so what the procedures below share is global.
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# Snap down to a grid in um
proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Units and bands
# Data flows west to east. The egress holds the port registers of out_* and credit, so it
# sits in a strip along the east edge, beside the array's head.
set band_units {
    west   {pifo_ingress pifo_flow_state pifo_rank pifo_config}
    middle {pifo_insert pifo_overflow}
    east   {pifo_array}
    egress {pifo_egress}
}
# The middle band's overflow logic is the most congested (run 008's detailed routing), and the
# array band, sized at 0.40, routed clean with room to spare (37.9% of its free area at
# synthesis in run 010, against 46.3% in the middle band): both are sized at 0.44.
set band_density {west 0.50 middle 0.44 east 0.44 egress 0.50}

# The netlist keeps each unit as a module, and the flat database names every cell after the
# unit's instance. Read which top-level instance is which unit from the netlist.
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set text [read $netlist]
close $netlist
set top_start [string first "\nmodule $::env(DESIGN_NAME)(" $text]
set top_end   [string first "\nendmodule" $text $top_start]
set unit_of_instance [dict create]
foreach {match module instance} [regexp -all -inline -line \
        {^\s*\\?(?:\$paramod\\)?(pifo_[a-z_]+)\S*\s+\\?(\S+)\s+\($} \
        [string range $text $top_start $top_end]] {
    dict set unit_of_instance $instance $module
}

set band_of_instance [dict create]
dict for {instance module} $unit_of_instance {
    dict for {band units} $band_units {
        if {$module in $units} {
            dict set band_of_instance $instance $band
        }
    }
}
foreach units [dict values $band_units] {
    foreach unit $units {
        if {$unit ni [dict values $unit_of_instance]} {
            utl::error FLW 700 "Floorplan: no instance of $unit in the netlist."
        }
    }
}

# Synthesized areas
# Cells outside every unit (the reset register, tie cells) count with the west band.
set sram_master fakeregfile_128x64
set cell_area  [dict create west 0.0 middle 0.0 east 0.0 egress 0.0]
set unit_area  [dict create]
set srams      [dict create west {} middle {} east {} egress {}]
set sram_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set instance [lindex [split [$inst getName] /] 0]
    set band [expr {[dict exists $band_of_instance $instance] ? [dict get $band_of_instance $instance] : "west"}]
    if {[$master isBlock]} {
        if {[$master getName] ne $sram_master} {
            utl::error FLW 701 "Floorplan: unexpected macro [$inst getName] ([$master getName])."
        }
        dict lappend srams $band $inst
        set sram_area [expr {$sram_area + $area}]
    } else {
        dict set cell_area $band [expr {[dict get $cell_area $band] + $area}]
        if {[dict exists $unit_of_instance $instance]} {
            set unit [dict get $unit_of_instance $instance]
            set before [expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0}]
            dict set unit_area $unit [expr {$before + $area}]
        }
    }
}
set sram_width  [um [[[ord::get_db] findMaster $sram_master] getWidth]]
set sram_height [um [[[ord::get_db] findMaster $sram_master] getHeight]]
if {[llength [dict get $srams west]] != 4 || [llength [dict get $srams middle]] != 8} {
    utl::error FLW 702 "Floorplan: expected 4 flow-state and 8 overflow SRAMs, found\
        [llength [dict get $srams west]] and [llength [dict get $srams middle]]."
}
set total_cell_area [tcl::mathop::+ {*}[dict values $cell_area]]

# Outline
# The core is sized so that synthesized cells and SRAMs fill 48% of it, near 2:1. Its width
# is a multiple of the site and of the M5 pitch, its height of the row and of the M4 pitch,
# so that the SRAMs' pins can sit on tracks wherever they are placed.
set margin 2.16
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT)
set core_area [expr {($total_cell_area + $sram_area) / $utilization}]
set core_width  [snap [expr {sqrt($core_area * $aspect)}] 0.432]
set core_height [snap [expr {$core_area / $core_width + 2.16 - 1e-6}] 2.16]

if {[llength [$block getRows]] == 0} {
    if {[info exists ::env(CORE_AREA)] && $::env(CORE_AREA) ne ""} {
        lassign $::env(CORE_AREA) x0 y0 x1 y1
        set frozen_utilization [expr {($total_cell_area + $sram_area) / (($x1 - $x0) * ($y1 - $y0))}]
        utl::info FLW 703 [format "Floorplan: frozen core %.2f x %.2f um, netlist fills %.1f%%\
            (a new outline would be %.2f x %.2f um)." [expr {$x1 - $x0}] [expr {$y1 - $y0}] \
            [expr {100 * $frozen_utilization}] $core_width $core_height]
    } else {
        set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
            [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
        set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
        utl::info FLW 704 [format "Floorplan: core %.3f x %.3f um from %.1f um2 of cells and %.1f um2 of SRAM\
            at %.0f%%, die {%s}." $core_width $core_height $total_cell_area $sram_area \
            [expr {100 * $utilization}] $::env(DIE_AREA)]
    }
    return
}

# Bands
# Each band's width follows the area it needs: its cells at the band's density, and its SRAMs
# with their keep-out. The array and middle bands get the lower density (see band_density).
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

set halo $::env(MACRO_ROWS_HALO_X)
set sram_footprint [expr {($sram_width + 2 * $halo) * ($sram_height + 2 * $halo)}]
set need [dict create]
dict for {band area} $cell_area {
    dict set need $band [expr {$area / [dict get $band_density $band] \
        + [llength [dict get $srams $band]] * $sram_footprint}]
}
set total_need [tcl::mathop::+ {*}[dict values $need]]

# A band is never narrower than its SRAMs need: in the west two columns, the ingress strip and
# the rank unit between them, in the middle four banks side by side, each with its keep-out,
# the hold-buffer strip in front of its pins and a routing channel.
set ::pin_zone 4.0
set bank_slot [expr {$sram_width + 2 * $halo + $::pin_zone + 2.0}]
set min_width [dict create west [expr {2 * $bank_slot + 12.0}] middle [expr {4 * $bank_slot}] east 0.0 egress 3.0]
set width [dict create]
set sized {}
set changed 1
while {$changed} {
    set changed 0
    set free_width $core_width
    set free_need 0.0
    foreach band {west middle east egress} {
        if {$band in $sized} {
            set free_width [expr {$free_width - [dict get $width $band]}]
        } else {
            set free_need [expr {$free_need + [dict get $need $band]}]
        }
    }
    foreach band {west middle east egress} {
        if {$band ni $sized} {
            dict set width $band [expr {$free_width * [dict get $need $band] / $free_need}]
            if {[dict get $width $band] < [dict get $min_width $band]} {
                dict set width $band [dict get $min_width $band]
                lappend sized $band
                set changed 1
            }
        }
    }
}

set x $core_x0
set band_x [dict create]
foreach band {west middle east egress} {
    set band_width [snap [dict get $width $band] 0.432]
    if {$band eq "egress"} {
        set band_width [expr {$core_x1 - $x}]
    }
    dict set band_x $band [list $x [expr {$x + $band_width}]]
    set x [expr {$x + $band_width}]
}

foreach band {west middle east egress} {
    lassign [dict get $band_x $band] x0 x1
    set free [expr {($x1 - $x0) * $core_height - [llength [dict get $srams $band]] * $sram_footprint}]
    utl::info FLW 705 [format "Floorplan: %-6s band x %7.3f to %7.3f um, %7.1f um2 of cells, %4.1f%% of its free area." \
        $band $x0 $x1 [dict get $cell_area $band] [expr {100 * [dict get $cell_area $band] / $free}]]
}

# SRAM placement
# Every pin of the SRAM is on its west edge in M4. R0 keeps them west and MY turns them east,
# so both orientations stay upright and the pin edge always faces logic. Each bank stands on
# the site grid, and at a multiple of the M4 pitch, which puts its pins on M4 tracks. The
# strip in front of the pin edge is kept half empty for the hold buffers of the 144 inputs.
set ::core_x0    $core_x0
set ::site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set ::m4_pitch   [um [[[ord::get_db_tech] findLayer M4] getPitch]]
set sram_gap 2.0

proc by_name {insts} {
    set names {}
    foreach inst $insts {
        lappend names [$inst getName]
    }
    set sorted {}
    foreach name [lsort -dictionary $names] {
        lappend sorted [[ord::get_db_block] findInst $name]
    }
    return $sorted
}

proc place_sram {inst x y orientation} {
    set x [expr {$::core_x0 + [snap [expr {$x - $::core_x0}] $::site_width]}]
    set y [snap $y $::m4_pitch]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    if {$orientation eq "R0"} {
        set zone [list [expr {[um [$box xMin]] - $::pin_zone}] [um [$box yMin]] [um [$box xMin]] [um [$box yMax]]]
    } else {
        set zone [list [um [$box xMax]] [um [$box yMin]] [expr {[um [$box xMax]] + $::pin_zone}] [um [$box yMax]]]
    }
    create_blockage -region $zone -max_density 50
}

# West band: the ingress along the west pins, then the four flow-state banks in a column pair
# facing each other across the rank unit. Bank order follows the instance names.
lassign [dict get $band_x west] west_x0 west_x1
set flow_state_banks [by_name [dict get $srams west]]
set ingress_width [expr {max(6.0, [dict get $unit_area pifo_ingress] / 0.5 / $core_height)}]
set left_x   [expr {$west_x0 + $ingress_width}]
set right_x  [expr {$west_x1 - $halo - $sram_width}]
set column_y [expr {$core_y0 + ($core_height - 2 * $sram_height - $sram_gap) / 2}]
place_sram [lindex $flow_state_banks 0] $left_x  [expr {$column_y + $sram_height + $sram_gap}] MY
place_sram [lindex $flow_state_banks 1] $left_x  $column_y MY
place_sram [lindex $flow_state_banks 2] $right_x [expr {$column_y + $sram_height + $sram_gap}] R0
place_sram [lindex $flow_state_banks 3] $right_x $column_y R0

# Middle band: eight overflow banks in two rows of four along the north and south edges. In
# each row the banks stand in facing pairs (pins east, then pins west), so two banks share one
# pin channel that leads down into the overflow logic between the rows, and the backs of the
# middle two banks abut. With all four facing east (run 013), every gap carried pins and the
# link table between the rows was the densest and most congested place in the block.
lassign [dict get $band_x middle] middle_x0 middle_x1
set overflow_banks [by_name [dict get $srams middle]]
set middle_center [expr {($middle_x0 + $middle_x1) / 2}]
set bank_x [list [expr {$middle_x0 + $halo}] [expr {$middle_center - $halo - $sram_width}] \
    [expr {$middle_center + $halo}] [expr {$middle_x1 - $halo - $sram_width}]]
set bank_orientation {MY R0 MY R0}
for {set i 0} {$i < 4} {incr i} {
    set x [lindex $bank_x $i]
    set orientation [lindex $bank_orientation $i]
    place_sram [lindex $overflow_banks $i]              $x [expr {$core_y1 - $sram_height}] $orientation
    place_sram [lindex $overflow_banks [expr {$i + 4}]] $x $core_y0 $orientation
}

# The strip between the bank rows holds the overflow's chunk link table and its read muxes,
# whose wiring needs more room than their cell area. A partial blockage holds the strip to
# three quarters of the placement density elsewhere (about 40% at global placement, against
# 55% in run 013). At 50% the strip emptied to 24-30% for 8% more wire (run 015).
set strip_density 75
create_blockage -region [list $middle_x0 [expr {$core_y0 + $sram_height + $halo}] \
    $middle_x1 [expr {$core_y1 - $sram_height - $halo}]] -max_density $strip_density

# Pins
# Descriptors enter on the west edge, level with the flow-state banks, and dequeued words and
# credits leave on the east edge. Clock and reset enter at the middle of the south edge, the
# scan inputs along its west half and the scan outputs along its east half.
proc place_edge_pins {names edge center span} {
    set count [llength $names]
    set pitch [expr {$span / max(1, $count - 1)}]
    set i 0
    foreach name $names {
        set offset [expr {$center - $span / 2 + $i * $pitch}]
        switch $edge {
            west  { place_pin -pin_name $name -layer M4 -location [list 0 $offset] -force_to_die_boundary }
            east  { place_pin -pin_name $name -layer M4 -location [list $::die_x1 $offset] -force_to_die_boundary }
            south { place_pin -pin_name $name -layer M5 -location [list $offset 0] -force_to_die_boundary }
        }
        incr i
    }
}

proc bus {name width} {
    set bits {}
    for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

set ::die_x1 [um [[$block getDieArea] xMax]]
set core_middle_y [expr {($core_y0 + $core_y1) / 2}]
set port_span [expr {0.6 * $core_height}]
place_edge_pins [concat in_valid in_ready [bus in_data 64]] west $core_middle_y $port_span
place_edge_pins [concat out_valid out_ready credit [bus out_data 64]] east $core_middle_y $port_span

set core_middle_x [expr {($core_x0 + $core_x1) / 2}]
place_edge_pins {scan_en clk rst_n} south $core_middle_x 4.0
place_edge_pins [lreverse [bus scan_in 8]]  south [expr {$core_x0 + $core_width / 4}] [expr {0.4 * $core_width}]
place_edge_pins [lreverse [bus scan_out 8]] south [expr {$core_x1 - $core_width / 4}] [expr {0.4 * $core_width}]

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 706 "Floorplan: port [$bterm getName] has no place on the edge."
    }
}

# Array region
# The array's cells are held to the east band by a region. The global placer keeps every other
# cell out of it, so no other logic enters the band. The region is inclusive, so buffers that
# repair adds later belong to no region and may stand inside it, which the array's broadcast
# and shift nets need. The band's low density comes from its width.
lassign [dict get $band_x east] east_x0 east_x1
set region [odb::dbRegion_create $block array]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu $east_x0] [dbu $core_y0] [dbu $east_x1] [dbu $core_y1]
set array_cells [odb::dbGroup_create $region array_cells]
foreach inst [$block getInsts] {
    set instance [lindex [split [$inst getName] /] 0]
    if {[dict exists $band_of_instance $instance] && [dict get $band_of_instance $instance] eq "east"} {
        $array_cells addInst $inst
    }
}
utl::info FLW 707 "Floorplan: [llength [$array_cells getInsts]] cells in the array region."
odb::dbStringProperty_create $block unit_bands $band_of_instance
