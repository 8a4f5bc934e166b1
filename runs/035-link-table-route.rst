Run 035: the link table's read muxes and the detailed route
============================================================

Run 034's detailed route stopped at 155 markers, all in the south channel between overflow
banks 4 and 5. That window held 504 of the overflow unit's 745 OA33x2 cells, the AND-OR read
muxes of the 128-entry chunk link table, with four select inputs each from the fanout trees.
Counting the cells in the window (x 58 to 80 um, y 10 to 26 um) through run 034's stages shows
where its density came from:

=================================  ===========  ============================================
stage (run 034)                    cell area    added in the window
=================================  ===========  ============================================
global placement                   151.3 um2    (43%)
detailed placement                 213.8 um2    282 repair buffers (27.2 um2), 226 fanout-tree
                                                buffers (26.7 um2), a few resized cells (61%)
clock tree                         220.7 um2    13 hold buffers, resizing (63%)
=================================  ===========  ============================================

So the global placer spread the muxes to 43%, and the buffers that only come after it filled
the window. Three fixes were tried, each from run 034's synthesis (``make eco NUM_CORES=12``
in a copy of its build folder, so that synthesis was kept).

First try: a density limit in the bank-row channels (commit 05bac63)
---------------------------------------------------------------------

The channels between facing overflow banks took the strip's limit of 75%, and the OA33x2 cells
got one site of padding on each side in detailed placement. The link table and its muxes left
the channel for the south of the west band (x 20 to 50 um, y 10 to 30 um), where the cells then
filled 64 to 77% after global routing, and the markers followed them: 434 and 386 of the 961
markers of iteration 5 lay in the two bins x 40 to 50 and x 30 to 40 um, y 10 to 20 um. The
longer mux wiring cost timing too. The worst path after global routing, in a scratch STA on its
parasitics, went from ``u_overflow/fetch_chunk_q[6]`` through a mux and a 91 ps wire buffer to
``u_overflow/bucket[2].front_link_q[3]`` (-38.3 ps). The route was stopped in its 8th
iteration, and commit fc1912e takes the channel limit out again.

Second try: the padding in detailed placement alone (not committed)
-------------------------------------------------------------------

In a scratch copy of the sources with run 034's floorplan and the padding only, at 3 threads,
the global placement was run 034's own. After global routing the mux window was at 63 to 70%,
denser than in run 034, since the padding adds room between the muxes inside the same window.
It was not routed.

Third try: padding in global placement (commit fc1912e)
-------------------------------------------------------

``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1`` counts every cell one site wider on each side in
global placement (8,252.3 um2 of movable cells count as 10,003.5 um2). A small cell with many pins
gains more than a flop, so the muxes spread further, and detailed placement finds room for the
buffers beside them. The window held 194.4 um2 after detailed placement (55%, run 034: 61%), and
placement repair ended at +0.65 ps. Global placement gave the same result at 3 and 12 threads
(362,602 um at iteration 1,024). The floorplan check at global placement gives the array band at
41.9% against 34.0% and 83 cells of other units in it, within the row in ``signoff/pending``.

The wider spread has a price. The tree took 3,086 hold buffers (run 034: 537), global routing
813,055 um of wire (run 034: 713,589 um), and its repair 1,387 buffers for slew and load. After
global routing the mux window was back at 60 to 65%. The detailed route converged nevertheless,
though more slowly than run 032's (901, 295 and 182 markers at iterations 3 to 5):

.. table:: Stage results (setup at SS and hold at FF on the flow's parasitics)

   ============================  =================  =================  ==================
   stage                         run 034            first try          third try
   ============================  =================  =================  ==================
   placement repair              -12.70 ps          -17.16 ps          +0.65 ps
   clock tree                    -2.92 ps           -24.12 ps          -13.24 ps
                                 TNS -6.78 ps       TNS -2,015.36 ps   TNS -285.58 ps
   hold after the tree           +13.36 ps          +14.41 ps          +13.11 ps
   hold buffers of the tree      537                1,339              3,086
   global route                  -12.55 ps          -32.39 ps          -18.70 ps
   hold after global route       +12.95 ps          -12.49 ps          -9.06 ps (1 pin)
   wire after global route       713,589 um         754,051 um         813,055 um
   repair before detailed route  +0.33 ps           -11.22 ps          -10.13 ps
                                 hold +15.0 ps      hold +15.0 ps      hold +14.92 ps
   markers, iterations 0 to 5    27,707 9,656       34,644 10,263      34,828 9,251
                                 8,762 2,185        9,150 2,122        7,941 1,234
                                 1,588 1,217        1,200 961          568 347
   markers at the end            155 after 18       709 after 8        0 after 15
                                 (stopped)          (stopped)
   ============================  =================  =================  ==================

The third try's route went on with 201, 117, 87, 53, 37, 32, 32, 1 and 0 markers, in 1 h 29 min
with the repair before it, at 12 threads and 32.1 GB at peak (a CI dry run shared the machine for
part of it). It laid 664,055 um of wire and 950,410 vias. The markers of iteration 5 were still
those of the muxes (178 of 347 in x 60 to 70 um, y 10 to 20 um), but the router cleared them.

The flow's final report on the routed database (its own extraction) gives setup -32.11 ps
(TNS -697.15 ps) and hold +1.22 ps, 14,137 um2 of cells and SRAMs, 55% of the core. Run 032's routed
database had -12.15 ps. The worst path is the link table's read again::

    Startpoint: u_overflow/fetch_chunk_q[0]$_DFF_P_
    Endpoint: u_overflow/bucket[2].front_link_q[4]$_DFFE_PP_
                                    -32.11   slack (VIOLATED)

The first ECO round's edit (``7_1_eco_edit.log``) repairs on sign-off's extraction. It read the
same -32.11 ps and ended at setup +10.01 ps and hold +5.40 ps, with 697 cells added, 19 removed
and 91 of 86,899 moved (0.10%). In run 032 the same step went from -12.15 ps to +10.47 ps.
The round's route of every signal net had 35,698 and then 9,542 markers after its first two
iterations (run 032: 0 after 13) when this record was written.

Not done in this run
--------------------

``make eco`` went on into the first ECO round's route after its edit, and neither round had
finished when this record was written, so A0 of the current sources still has no final database and no
sign-off. B0, ``make signoff`` and the views wait for it. The hold buffers of the tree (3,086
against 537) were not looked into here; run 036 counts them in the databases, where the three
runs hold about the same number. The padding in detailed placement of commit 05bac63 stays in
``flow/place_repair.tcl``; its effect alone was not routed.
