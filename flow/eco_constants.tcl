# Constant nets behind buffers and inverters, given a tie cell at each load

# Array block 0 takes constant shift inputs, which synthesis keeps across the block's boundary
# as a tie cell driving an inverter or a buffer tree. Neither the flow's repair nor the ECO's
# mended those nets, and in run 021 they drove 31 loads at 407 ps and 12 buffers at 169 ps at
# SS. Each load of such a tree gets a tie cell of its own, and the tree goes.
proc constant_leaves {net value} {
    set leaves {}
    set cells {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set inverted 0
        } elseif {[regexp {^INV} $master]} {
            set inverted 1
        } else {
            lappend leaves [list $iterm $value]
            continue
        }
        set output [$inst findITerm Y]
        lassign [constant_leaves [$output getNet] [expr {$value ^ $inverted}]] more_leaves more_cells
        lappend leaves {*}$more_leaves
        lappend cells $inst {*}$more_cells
    }
    return [list $leaves $cells]
}

set tie_masters [dict create 0 [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] \
    1 [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L]]
set constant_ties 0
set constant_cells 0
foreach tie [$block getInsts] {
    set master [[$tie getMaster] getName]
    if {![regexp {^TIE(HI|LO)} $master -> level]} continue
    set net NULL
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL"} continue
    lassign [constant_leaves $net [expr {$level eq "HI"}]] leaves cells
    if {[llength $cells] == 0} continue

    foreach leaf $leaves {
        lassign $leaf iterm value
        set load [$iterm getInst]
        set name tie_constant_[incr constant_ties]
        set new_tie [odb::dbInst_create $block [dict get $tie_masters $value] $name]
        $new_tie setLocation {*}[$load getLocation]
        $new_tie setPlacementStatus PLACED
        set new_net [odb::dbNet_create $block ${name}_net]
        $iterm disconnect
        $iterm connect $new_net
        foreach tie_iterm [$new_tie getITerms] {
            if {[$tie_iterm isOutputSignal]} {
                $tie_iterm connect $new_net
            }
        }
    }
    foreach inst [list $tie {*}$cells] {
        foreach iterm [$inst getITerms] {
            set inst_net [$iterm getNet]
            $iterm disconnect
            if {$inst_net ne "NULL" && ![$inst_net isSpecial] && [llength [$inst_net getITerms]] == 0
                && [llength [$inst_net getBTerms]] == 0} {
                odb::dbNet_destroy $inst_net
            }
        }
        odb::dbInst_destroy $inst
        incr constant_cells
    }
}
puts "eco: constant trees removed $constant_cells cells, tie cells added $constant_ties"
