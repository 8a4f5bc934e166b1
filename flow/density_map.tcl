# Standard-cell density map: cell area over free area in 10 um bins, north row first

read_db $::env(LANNER_ODB)
set block [ord::get_db_block]
set bin [expr {10 * [$block getDbUnitsPerMicron]}]
set die [$block getDieArea]
set columns [expr {int(ceil(double([$die xMax]) / $bin))}]
set rows    [expr {int(ceil(double([$die yMax]) / $bin))}]
for {set i 0} {$i < $columns * $rows} {incr i} {
    set cells($i) 0.0
    set macros($i) 0.0
}

proc add_box {table x0 y0 x1 y1} {
    upvar $table area
    global bin columns rows
    for {set column [expr {$x0 / $bin}]} {$column <= ($x1 - 1) / $bin && $column < $columns} {incr column} {
        for {set row [expr {$y0 / $bin}]} {$row <= ($y1 - 1) / $bin && $row < $rows} {incr row} {
            set dx [expr {min($x1, ($column + 1) * $bin) - max($x0, $column * $bin)}]
            set dy [expr {min($y1, ($row + 1) * $bin) - max($y0, $row * $bin)}]
            set i [expr {$row * $columns + $column}]
            set area($i) [expr {$area($i) + double($dx) * $dy}]
        }
    }
}

foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        add_box macros [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    } elseif {[$master getType] eq "CORE"} {
        add_box cells [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Bins at the die's east and north edges are partial and read low
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line [format "y %3d " [expr {$row * 10}]]
    for {set column 0} {$column < $columns} {incr column} {
        set i [expr {$row * $columns + $column}]
        set free [expr {double($bin) * $bin - $macros($i)}]
        if {$free < 0.1 * $bin * $bin} {
            append line "   -"
        } else {
            append line [format " %3.0f" [expr {100 * $cells($i) / $free}]]
        }
    }
    puts $line
}
