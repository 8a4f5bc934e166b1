# Scan flops
# Every DFFHQN becomes the SDFH of the same drive and threshold voltage, with SE on scan_en.
# SDFH has two more pins, which odb's swapMaster refuses, so each flop is rebuilt under its
# own name and keeps its group. SI stays open until scan_stitch.tcl chains the flops by place.
# The flow's scan_replace fails on ASAP7, and no scan flop here has an asynchronous reset.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set replaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]] && ![regexp {^SDFH} [$master getName]]} {
            utl::error FLW 710 "Scan: [$inst getName] is a [$master getName], which has no scan twin."
        }
        continue
    }
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]

    set name  [$inst getName]
    set group [$inst getGroup]
    set nets  [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    incr replaced
}

utl::info FLW 711 "Scan: $replaced flops replaced by scan flops."
