# Scan chains
# The scan flops are cut by height into eight horizontal stripes of equal count, one chain
# each. A chain runs west to east through its stripe in columns, up one column and down the
# next, so scan_in[i] on the west half of the south edge feeds its west end and its east end
# drives scan_out[i] on the east half. SDFH has only QN, so every chain inverts at each flop.

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set column_width 5.0
set dbu [$block getDbUnitsPerMicron]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 720 "Scan: no port $name."
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Flops by location
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {![$inst isPlaced]} {
            utl::error FLW 721 "Scan: [$inst getName] is not placed."
        }
        if {[[$inst findITerm SI] getNet] ne "NULL"} {
            utl::error FLW 722 "Scan: [$inst getName] is already stitched."
        }
        set box [$inst getBBox]
        lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    utl::error FLW 723 "Scan: $flop_count scan flops for $chain_count chains."
}
set flops [lsort -integer -index 1 $flops]

# Chains
set column_pitch [expr {round($column_width * $dbu)}]
set core_x0 [[$block getCoreArea] xMin]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($chain + 1) * $flop_count / $chain_count}]
    set stripe [lrange $flops $start [expr {$end - 1}]]
    set start $end

    set keyed {}
    foreach flop $stripe {
        lassign $flop x y inst
        set column [expr {($x - $core_x0) / $column_pitch}]
        set height [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $height $x $inst]
    }
    set order [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

    set net [port_net $block "scan_in\[$chain\]"]
    foreach item $order {
        set inst [lindex $item 3]
        [$inst findITerm SI] connect $net
        set net [output_net $block $inst]
    }

    # scan_out is tied low in the RTL: hand the port over to the chain's last flop.
    set out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$out getNet]
    $out disconnect
    $out connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        }
    }
    utl::info FLW 724 "Scan: chain $chain has [llength $order] flops."
}
