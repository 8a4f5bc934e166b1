# Before detailed placement: the SRAM pin-zone blockages go, then setup repair

# Pin zones
# The half-density blockages in front of the SRAMs' pin edges kept global placement out of
# the room that hold buffers will need. The legalizer treats them as full blockages, which
# fails the row check of every end cap under them and would keep the hold buffers out too,
# so they are removed here.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] < 100.0} {
        odb::dbBlockage_destroy $blockage
    }
}

# Setup repair
# The stock flow repairs only slew and load before the clock tree, and its slew buffering
# strings long chains on the array's broadcast nets. Setup is repaired here, at the global
# placement's positions, and the detailed placement that follows legalizes the result. Hold
# waits for the tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
global_connect

# Read-mux spacing
# The overflow's one-hot read muxes are OA33x2 cells, seven pins on eight sites, four of them
# select inputs from the fanout trees. Packed side by side they left the detailed router no
# room for pin access on M2: run 034's 155 markers that would not clear were M2 shorts and
# end-of-line faults on their select nets. One empty site on each side spreads the pins.
# The padding holds for this stage's legalization; later stages' legalization does not see it.
set_placement_padding -masters {OA33x2_ASAP7_75t_*} -left 1 -right 1
