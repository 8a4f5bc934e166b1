# Gated clock trees built again by place
#
# The tree builder groups sinks by place only on a clock net with more than 200 of them. Behind a
# clock gate with fewer it builds a bare H-tree over the box of its flops and gives each leaf
# buffer a share of them wherever they lie. A link-table group's gate clocks 112 flops spread
# along the overflow strip, and one of its leaves ran 12 flops over 58 um on M2 and M3 (runs 035
# to 037): their clock pins reached 240 ps at TT against sign-off's 60 ps.
#
# Here each such tree (at most 200 flops) keeps the builder's buffers and its number of levels,
# and is wired again from the flops up. The flops are grouped by place (k-means) into as many
# groups as the tree has leaf buffers, and each leaf buffer moves to the middle of its group and
# drives it. The leaf buffers are then grouped in the same way among the buffers of the level
# above, and so on up to the buffer that the gate drives, which stays beside the gate: moved to
# the middle of its loads, it left the gate's weak output a long wire, and the trees came 10 to
# 30 ps later at their flops than the builder's (run 038). The builder's dummy loads, which evened
# out the loads of its leaves, go. Trees whose sinks the builder clustered itself are left as
# built, and so is a tree with any load other than buffers, flops and dummy loads, or with
# leaves at more than one depth.
#
# Sourced by post_cts.tcl before the timing repair; the caller legalises the moved buffers.

proc lanner_is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc lanner_is_flop {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match *DFF* $master] || [string match SDF* $master]}]
}

proc lanner_pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# A cell whose outputs drive nothing: the tree builder's dummy loads, which it adds to even out
# the loads of its leaves
proc lanner_is_dummy_load {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# The tree below a gate: {buffers flop-clock-pins dummy-loads}, or "" if another kind of load
# hangs there
proc lanner_gated_tree {root} {
    set buffers {}
    set sinks {}
    set dummies {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[lanner_is_flop $inst]} {
                lappend sinks $iterm
            } elseif {[lanner_is_dummy_load $inst]} {
                lappend dummies $inst
            } elseif {[lanner_is_buffer $inst]} {
                lappend buffers $inst
                lappend queue [[$inst findITerm Y] getNet]
            } else {
                return ""
            }
        }
    }
    return [list $buffers $sinks $dummies]
}

proc lanner_box_span {points} {
    set xs [lsort -real [lmap p $points {lindex $p 0}]]
    set ys [lsort -real [lmap p $points {lindex $p 1}]]
    return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Half the perimeter of the box around a net's flop clock pins, in um
proc lanner_leaf_span {net dbu} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || ![lanner_is_flop [$iterm getInst]]} continue
        lappend points [lanner_pin_centre $iterm]
    }
    if {[llength $points] < 2} {
        return 0.0
    }
    return [expr {[lanner_box_span $points] / double($dbu)}]
}

# k-means on points {x y}; returns each point's group. The first centre is the point nearest the
# lower-left corner, each further one the point farthest from the centres so far, so the result
# does not depend on a seed.
proc lanner_kmeans {points k} {
    set n [llength $points]
    set minx [tcl::mathfunc::min {*}[lmap p $points {lindex $p 0}]]
    set miny [tcl::mathfunc::min {*}[lmap p $points {lindex $p 1}]]
    set best 0
    set best_d -1
    for {set i 0} {$i < $n} {incr i} {
        lassign [lindex $points $i] x y
        set d [expr {($x - $minx) + ($y - $miny)}]
        if {$best_d < 0 || $d < $best_d} {
            set best $i
            set best_d $d
        }
    }
    set centres [list [lindex $points $best]]
    while {[llength $centres] < $k} {
        set far 0
        set far_d -1
        for {set i 0} {$i < $n} {incr i} {
            lassign [lindex $points $i] x y
            set near -1
            foreach c $centres {
                lassign $c cx cy
                set d [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
                if {$near < 0 || $d < $near} {
                    set near $d
                }
            }
            if {$near > $far_d} {
                set far $i
                set far_d $near
            }
        }
        lappend centres [lindex $points $far]
    }
    set groups {}
    for {set round 0} {$round < 100} {incr round} {
        set new_groups {}
        foreach p $points {
            lassign $p x y
            set near -1
            set which 0
            set j 0
            foreach c $centres {
                lassign $c cx cy
                set d [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
                if {$near < 0 || $d < $near} {
                    set near $d
                    set which $j
                }
                incr j
            }
            lappend new_groups $which
        }
        if {$new_groups eq $groups} break
        set groups $new_groups
        set sums [lrepeat $k {0.0 0.0 0}]
        foreach p $points g $groups {
            lassign [lindex $sums $g] sx sy sn
            lset sums $g [list [expr {$sx + [lindex $p 0]}] [expr {$sy + [lindex $p 1]}] [expr {$sn + 1}]]
        }
        set j 0
        foreach s $sums {
            lassign $s sx sy sn
            if {$sn} {
                lset centres $j [list [expr {$sx / $sn}] [expr {$sy / $sn}]]
            }
            incr j
        }
    }
    return $groups
}

# Mean clock arrival at the given flop clock pins, in ps (the tree's propagated clock, placement
# parasitics)
proc lanner_mean_arrival {sinks} {
    set sum 0.0
    set n 0
    foreach iterm $sinks {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {![llength $pin]} continue
        set a [get_property $pin arrival_max_rise]
        if {![string is double -strict $a]} continue
        set sum [expr {$sum + $a}]
        incr n
    }
    return [expr {$n ? $sum / $n : 0.0}]
}

# Buffers of a gated tree by level, from the gate's output down: a list of lists, or "" where the
# leaves do not all lie at one depth
proc lanner_tree_levels {root} {
    set levels {}
    set nets [list $root]
    while {1} {
        set level {}
        set flops 0
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                if {[lanner_is_flop $inst]} {
                    incr flops
                } elseif {[lanner_is_buffer $inst] && ![lanner_is_dummy_load $inst]} {
                    lappend level $inst
                }
            }
        }
        if {![llength $level]} {
            break
        }
        if {$flops} {
            return ""
        }
        lappend levels $level
        set nets [lmap inst $level {[$inst findITerm Y] getNet}]
    }
    return $levels
}

proc lanner_inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Loads {iterm {x y}} split among the given buffers by k-means on place; each buffer moves to the
# middle of its loads and drives them. A buffer left without loads goes, with its net. Returns the
# buffers kept.
proc lanner_spread_loads {buffers loads {anchor ""}} {
    set k [llength $buffers]
    set groups [lanner_kmeans [lmap l $loads {lindex $l 1}] $k]
    set members [lrepeat $k {}]
    foreach l $loads g $groups {
        lset members $g [concat [lindex $members $g] [list $l]]
    }
    set kept {}
    foreach buffer $buffers m $members {
        set net [[$buffer findITerm Y] getNet]
        if {![llength $m]} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            continue
        }
        lappend kept $buffer
        foreach l $m {
            set iterm [lindex $l 0]
            if {[$iterm getNet] ne $net} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        set n [llength $m]
        set cx [expr {[tcl::mathop::+ {*}[lmap l $m {lindex $l 1 0}]] / double($n)}]
        set cy [expr {[tcl::mathop::+ {*}[lmap l $m {lindex $l 1 1}]] / double($n)}]
        if {$anchor ne ""} {
            lassign $anchor cx cy
        }
        set box [$buffer getBBox]
        $buffer setLocation [expr {round($cx - ([$box xMax] - [$box xMin]) / 2.0)}] \
            [expr {round($cy - ([$box yMax] - [$box yMin]) / 2.0)}]
        $buffer setPlacementStatus PLACED
    }
    return $kept
}

proc lanner_rebuild_gated_trees {block} {
    set dbu [$block getDbUnitsPerMicron]
    set max_flops 200
    set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [lmap inst [$block getInsts] {
            if {![string match ICG* [[$inst getMaster] getName]]} continue
            set inst
        }]]
    set trees {}
    foreach gate $gates {
        set root [[$gate findITerm GCLK] getNet]
        if {$root eq "NULL"} continue
        set tree [lanner_gated_tree $root]
        if {$tree eq ""} {
            utl::warn FLW 732 "Gated tree [$gate getName]: a load other than buffers, flops and dummy loads, left as built."
            continue
        }
        lassign $tree buffers sinks dummies
        if {![llength $buffers] || [llength $sinks] > $max_flops} continue
        set levels [lanner_tree_levels $root]
        if {$levels eq ""} {
            utl::warn FLW 733 "Gated tree [$gate getName]: leaves at more than one depth, left as built."
            continue
        }
        lappend trees [list $gate $levels $sinks $dummies]
    }
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set arrival_before [lmap tree $trees {lanner_mean_arrival [lindex $tree 2]}]
    set reports {}
    set unloaded 0
    set dropped 0
    foreach tree $trees {
        lassign $tree gate levels sinks dummies
        set leaves [lindex $levels end]
        set span_before 0.0
        foreach buffer $leaves {
            set span_before [expr {max($span_before, [lanner_leaf_span [[$buffer findITerm Y] getNet] $dbu])}]
        }
        foreach dummy $dummies {
            odb::dbInst_destroy $dummy
        }
        incr unloaded [llength $dummies]
        # Level by level from the flops up: the loads below are grouped among the level's buffers
        set loads [lmap iterm $sinks {list $iterm [lanner_pin_centre $iterm]}]
        for {set i [expr {[llength $levels] - 1}]} {$i >= 0} {incr i -1} {
            set level [lindex $levels $i]
            if {$i == 0} {
                set kept [lanner_spread_loads $level $loads [lanner_inst_centre $gate]]
            } else {
                set kept [lanner_spread_loads $level $loads]
            }
            incr dropped [expr {[llength $level] - [llength $kept]}]
            set loads [lmap buffer $kept {list [$buffer findITerm A] [lanner_inst_centre $buffer]}]
        }
        set span_after 0.0
        foreach iterm $sinks {
            set span_after [expr {max($span_after, [lanner_leaf_span [$iterm getNet] $dbu])}]
        }
        lappend reports [list [$gate getName] [llength $sinks] [llength $levels] [llength $leaves] $span_before $span_after]
    }
    estimate_parasitics -placement
    set worst_before 0.0
    set worst_after 0.0
    foreach tree $trees report $reports before $arrival_before {
        lassign $report name flops depth leaves span_before span_after
        set after [lanner_mean_arrival [lindex $tree 2]]
        set worst_before [expr {max($worst_before, $span_before)}]
        set worst_after [expr {max($worst_after, $span_after)}]
        utl::info FLW 730 [format "Gated tree %s: %d flops, %d levels, %d leaves; widest leaf %.1f um, now %.1f um; mean clock arrival %.1f ps, now %.1f ps." \
            $name $flops $depth $leaves $span_before $span_after $before $after]
    }
    utl::info FLW 731 [format "Gated trees: %d built again on their own buffers, %d dummy loads and %d unloaded buffers removed; widest leaf %.1f um, now %.1f um (half perimeter of its flops)." \
        [llength $trees] $unloaded $dropped $worst_before $worst_after]
}

