# After global placement: scan chains by location, then the array region is released

source $::env(LANNER_FLOW)/scan_stitch.tcl

# Port buffers and scan nets are new since the grid was built
global_connect

# Array region
# The region has put the array into its band and kept every other unit out. Buffers that repair
# adds from here on join no group, and detailed placement would have to carry each one out of
# the band, so the region is removed. Its box stays on the block for the floorplan check.
set block [ord::get_db_block]
set region [$block findRegion array]
set box [lindex [$region getBoundaries] 0]
odb::dbStringProperty_create $block array_band \
    "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $region
