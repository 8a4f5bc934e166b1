# After the floorplan is initialized: bands, SRAMs, pins and regions, then scan flops
source $::env(LANNER_FLOW)/floorplan.tcl
source $::env(LANNER_FLOW)/scan_replace.tcl
