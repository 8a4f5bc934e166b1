002: The array region at placement
===================================

The floorplan holds the array's cells to the east band with an inclusive region, so that no
other unit's logic enters it. The first two placements of the depth-48 netlist showed how
OpenROAD's placers treat that region.

First placement
---------------

Global placement took 20.5 minutes. Fifteen rounds of routability mode ended without effect::

    [INFO GPL-0047] Routability iteration weighted routing congestion: 1.2321
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

repair_design then added 13,643 buffers, and detailed placement had not finished after 15
minutes on one thread, when we stopped it. The placed database before it held 4,827 of those
buffers inside the array band. They belong to no region, and the legalizer searches for a
place outside the region for each one, within its displacement limit of 27 um, which most of
them cannot reach from inside an 85 um band.

The global placer treats every region as a blockage for cells outside it, whatever its type,
and its routability mode inflates only those cells (only the top-level region takes part in
that mode), so it cannot relieve the array band.

Fix
---

``flow/post_global_place.tcl`` removes the region once the scan chains are stitched, and keeps
its box as a block property (``array_band``) for the floorplan check. The array is then in
its band and all later buffers are free. Routability mode is off (``GPL_ROUTABILITY_DRIVEN =
0``), and timing-driven placement keeps no buffers (``GPL_KEEP_OVERFLOW = 0``), because buffers
it keeps join no region and the placer would hold them out of the band.

Second placement
----------------

With the fix, global placement converged in 466 iterations (19.5 minutes), and the band held
23,670 array cells and no other unit's cells. Densities after repair_design, cell area over
free area:

================== ==========
region             density
================== ==========
array band         44.2%
rest of the core   49.9%
================== ==========

Setup repair then failed on time, not on placement. repair_design built its slew repair of
the long nets as chains of up to 20 BUFx4 (``load_slew*``), and the worst path started at
-1,218 ps with 11,446 violating endpoints. repair_timing with every endpoint in its TNS pass
brought the worst path to -631 ps in 1,160 moves over 20 minutes and then stayed there, on
``u_overflow/wide_q[15]``. We stopped it. Run 003 records the paths that remain.

What was not checked: detailed placement and the CI checks on either database.
