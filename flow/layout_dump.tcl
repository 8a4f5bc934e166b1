# Dump of every placed instance for flow/layout_picture.py: die box, then one line an instance
# with its box in um and the top-level unit its name starts with.
read_db $::env(LANNER_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(LANNER_DUMP) w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set master [$inst getMaster]
    set box [$inst getBBox]
    set unit [lindex [split [$inst getName] /] 0]
    if {[$master isBlock]} {
        set unit macro
    } elseif {[string match TAPCELL* [$master getName]] || [string match *FILL* [$master getName]]} {
        continue
    } elseif {![string match u_* $unit]} {
        set unit other
    }
    puts $out "$unit [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out
