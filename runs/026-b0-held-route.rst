026: B0 on A0's final database, routed among held wires
==========================================================

B0 is the ECO of the aging guidance (10 ps of hold uncertainty, 90 ps of data transition) on
A0's final database, the second ECO round of run 024 (variant ``base_eco2``), into the variant
``base_eco2_b0`` (``make b0``). This run took its edit to a route and a mend, and was cut off in
the mend's route when the machine that ran it was replaced. Its build folder went with the
machine, so its logs are gone; the figures below are the ones read off those logs while the run
went on, at commit 60b2fcb with the B0 scripts of the working tree (since committed, 14a256e).
B0 is neither routed clean nor signed off.

Route of every data net
-----------------------

The first try kept the clock nets' wires and routed every data net again (``B0_ROUTE=data``,
``flow/eco_route.tcl``), as A0's first round did. The edit's incremental global route gave
guides to 8,510 nets only: A0's held route leaves the nets that it holds without guides, and the
incremental router passes over nets that have wires. The detailed route took 40 minutes and
left 75,742 nets with neither guide nor wire (93 mm of wire in all), and 15 markers on 5 clock
nets whose kept wires the router had edited. ``flow/eco_route.tcl`` has no check for a net
left without a wire, so the step itself did not fail; that gap stays in A0's first-round script,
which A0's stamps cover, and ``flow/eco_route_held.tcl`` has the check.

``eco/b0_guides.tcl`` now runs before the edit: it detaches every wire, runs a global route of
the whole design (``-congestion_iterations 30 -allow_congestion``), attaches the wires again
and fails unless every signal net with two pins or more has guides and every wire is the one it
detached. On A0's final database it guided 80,644 nets in 38 s.

Edit
----

On the guided database, with B0's SDC and sign-off's extraction of A0's final database:

=========================================  =====================================
figure                                     value
=========================================  =====================================
setup at SS before the repair              +8.39 ps
hold before the repair (FF)                -0.32 ps
cells added                                2,338
cells resized                              2,081 (125 of the same footprint)
cells moved                                751 of 84,941 (0.88%, against 2%)
nets given new guides                      8,510
=========================================  =====================================

Held route and check
--------------------

``flow/eco_route_held.tcl`` held 74,192 nets and routed 8,790. Markers by iteration: 12,822,
3,569, 2,873, 862, ... 249 (iteration 16), then up again, 588 ... 419 (iteration 29), and 402
at the end of iteration 30, in about 36 minutes and 26 GB. 392 of the 402 lay between a routed
net and a held one, most of them M2 shorts and end-of-line spacing, and 137 in one 20 um bin
(x 60 to 80 um, y 80 to 100 um), the overflow control strip: wires held over the edit's new and
moved cells leave the routed nets no room there.

``eco/b0_route_check.tcl`` checks the whole die in 20 um tiles with a 2 um margin on a 3 um
grid (72 tiles, about 8 minutes) and keeps the markers in each tile's own part that name a
routed net. It found 2,812: 1,875 corner spacing, 499 end-of-line keep-out, 283 shorts and
the rest of other kinds. The router had reported none of the corner-spacing ones, as in run 023.

Mend
----

The mend read 3,214 markers (router and check): 1,780 routed nets and, through
``eco/b0_mend_guides.tcl``, 2,052 held nets of those markers released, 3,832 nets to route. Its
first route stopped with DRT-0155: ``flow/eco_mend.tcl`` widens each net's guides to one layer
above its highest, and a net with guides on M7, the top routing layer, got one on M8. The
prepare script now removes the top-layer guides of a marker net that has lower ones (305
nets). The second mend route was running when the machine was replaced; its result is lost.

What changes for the next run
-----------------------------

The held route ran into the dense strip because the edit touched 8,790 nets there and
elsewhere. Two changes reduce what the edit touches, each at its cause:

- The edit starts with A0's swap step (``flow/eco_swap.tcl``) at B0's 90 ps: faster flavours
  and stronger drivers in place, which change no wire. Every data pin that they bring under the
  repair's aim leaves a net that the repair need not buffer and the route need not take. The
  swaps aim where the repair aims, 10% under the limit (81 ps).
- The setup margin of B0's repair is 5 ps instead of A0's 10. B0's setup constraints are A0's,
  which A0 meets at +8.4 ps, so a 10 ps margin sent every path between 0 and 10 ps through
  repair again, and each changed net through the route.

Edit trials
-----------

The two changes were judged at the edit, on the flow's routed database of run 027
(``make b0-edit B0_FROM=base``, 2 threads, sign-off's extraction of that database from A0's
first ECO round, ``build/eco_parasitics``), since A0's final database was being rebuilt. That
database still has A0's own misses (setup -9.06 ps, pins over 120 ps), so its counts are larger
than A0's final database will give. The edit without the swaps was run by hand with the same
scripts and settings (B0's constraints, guides, ``flow/eco.tcl`` with a 5 ps setup margin).

=====================================  ==============  ==============  ==============
figure                                 no swaps first  swaps at 85.5   swaps at 81 ps
                                                       ps (5%)         (10%, kept)
=====================================  ==============  ==============  ==============
flavour swaps, stronger cells in place  0, 0            2,347, 110      2,857, 147
pins over the aim left for the repair  2,850           1,862           1,347
buffers (nets) from the slew repair    2,981 (2,269)   2,037 (1,324)   1,440 (986)
cells added by the edit                3,213           2,279           1,678
cells resized by the edit              2,477           1,255           1,048
cells moved of 84,169                  916 (1.09%)     457 (0.54%)     392 (0.47%)
nets to route                          10,477          6,959           5,520
setup at SS, end of repair             +5.84 ps        not read        +5.17 ps
hold at FF, end of repair              +5.10 ps        not read        +5.19 ps
SLVT share of core cells               23.1%           not read        25.0% (aim 28%)
=====================================  ==============  ==============  ==============

The edit's counts include the 168 tie cells and 19 removed cells of the constant trees
(``flow/eco_constants.tcl``). The swaps made hold worse before the repair (-1.43 ps to -8.64
ps at FF), which the repair met with 33 hold buffers. With the swaps first the route takes
about half the nets, and the edit moves under half the cells. These are counts at the edit
only: neither trial was routed, because A0's first-round route held 30 GB of the machine's 47
at the time.

Edit on A0's rebuilt final database
-----------------------------------

``make b0-edit`` (commit fc0a3da, 12 threads) on A0's final database as run 027 rebuilt it,
with sign-off's extraction of it (``build/b0_parasitics``):

=========================================  =====================================
figure                                     value
=========================================  =====================================
B0's constraints on A0's database          setup +8.39 ps, hold -0.32 ps (FF)
swaps at 81 ps                             2,226 then 116 drivers to a faster
                                           flavour (2,342), 98 stronger in place;
                                           802 drivers left over 81 ps
after the swaps                            setup +8.38 ps, hold -0.26 ps
slew repair                                861 pins; 588 resized, 792 buffers in
                                           508 nets
setup repair (5 ps margin)                 397 endpoints; 6 buffers, 167 resized
hold repair (5 ps margin)                  32 endpoints; 19 hold buffers
end of repair                              setup +5.18 ps, hold +5.02 ps
cells added, resized, moved                829, 710 (110 of the same footprint),
                                           224 of 84,941 (0.26%)
nets to route                              3,364
=========================================  =====================================

Against the first try on the same database (2,338 added, 2,081 resized, 751 moved, 8,790 nets
routed), the edit adds a third of the cells, moves under a third and leaves 38% of the nets to
the route. The resized count of the edit leaves out the swap step's 2,440 changes, which the
frozen check counts as resized cells.

Held route of the edit on A0's rebuilt database
-----------------------------------------------

``make b0`` went on from that edit: 77,798 nets held, 3,675 routed (the 3,364 changed nets and
the nets of the new cells). Markers by iteration: 7,544, 1,854, 1,370, 503, 326, 246, 203,
176, 165, 148, 139, 124, 124, 124, 123, 121, 121, then 203 at the 18th and down to 173 at the
end of the 30th, in about 27 minutes (the first try: 12,822 at the first and 402 at the end).
Of the 173: 109 shorts, 44 end-of-line keep-out, 10 metal spacing, 6 end-of-line spacing, 3 cut
spacing and 1 cut short; 142 on M2, 21 on M3; 50 lie in the overflow strip's bin at x 60 to
80 um, y 80 to 100 um, where the first try had 137, and no other 20 um bin holds more than 13.

The flow's extraction of the routed database gave setup -77.00 ps (TNS -118.90 ps) and hold
+1.03 ps, against +5.18 ps and +5.02 ps estimated at the edit. The worst path, read on that
database (``report_checks``, slow corner, the route's SPEF), runs from
``u_overflow/fetch_chunk_q[3]`` to ``u_overflow/bucket[12].front_link_q[0]`` through two of the
edit's new wire buffers whose nets carry much more wire than the edit estimated:
``u_overflow/wire58719`` (BUFx3, one load, 18.5 fF, 79.3 ps of slew) and
``u_overflow/wire58774`` (BUFx5, 21.0 fF). Routed among held wires, such nets take detours
that the placement estimate does not see; the swap step after the mend recovers some setup,
as it did in A0's first round (-40.36 to +8.30 ps), but how much is not measured yet.

``eco/b0_route_check.tcl`` then found 1,339 markers on the routed nets (901 corner spacing,
228 end-of-line keep-out, 144 shorts, 38 end-of-line spacing, 24 metal spacing, 4 cut), the
first try's check 2,812. The mend's preparation gave guides to 1,011 marker nets that had none
and released their held wires, and trimmed top-layer guides from 59; ``flow/eco_mend.tcl``
destroyed the wires of 830 nets, 75 of them clock nets, and the mend's held route took 1,841
nets among 79,632 held, with 15,456 markers after its first iteration and 4,961 after its
second, more than the route itself had. It was stopped there, so B0 has
no mended database yet; ``make b0`` starts again at the mend, since the route's stamp is kept.

Releasing clock nets is a fault of the mend's preparation: B0 keeps A0's clock tree, and a
clock net routed again as a signal net loses the double spacing of its non-default rule and
changes the tree's wire delays. A marker between a routed data net and a held clock net should
leave the clock wire held and route the data net around it, as ``flow/eco_mend.tcl`` does for
held nets.

A second fault of the preparation: it writes the route's database (``6_1_route_full.odb``) back
in place, so a change to it, which runs the mend again, starts from a database whose released
wires are already gone, while the route's stamp still stands. The preparation should start from
an untouched copy of the route's database.

Known weaknesses: ``eco/b0_route_check.tcl`` repeats the shape filter of
``flow/eco_route_check.tcl``, and ``eco/b0_mend_guides.tcl`` repeats a wire-shape loop of
``flow/eco_mend.tcl``. The flow scripts are in A0's stamps, so sharing the code with them would
rebuild A0; the B0 copies are kept apart instead. A held route of about 5,500 nets has not been
tried.

Check on a bad input
--------------------

``eco/b0_route_check.tcl`` now serves after the route and, with ``LANNER_CHECK_NETS``,
``LANNER_CHECK_REPORT`` and ``LANNER_CHECK_STRICT`` as ``flow/eco_route_check.tcl`` takes them,
after the mend (the copy of it for the mend is gone). On the flow's routed database of run 027
with one cell (``u_array/block[1].u_block/_6250_``, a NAND2x1) moved 1.08 um east by an odb
script, and its three nets listed as mended, the strict check failed as it should (72 tiles,
17 minutes at 2 threads)::

    b0: violation type: Min Area  srcs: net:u_array/block\[1\].u_block/_2929_  bbox = (212.9940, 33.3880) - (213.0120, 33.4100) on Layer M1
    b0: violation type: Min Area  srcs: net:u_array/block\[1\].u_block/_2932_  bbox = (213.2100, 33.3160) - (213.2280, 33.3380) on Layer M1
    b0: violation type: Min Area  srcs: net:u_array/block\[1\].u_block/_2974_  bbox = (213.2640, 33.3880) - (213.2820, 33.4100) on Layer M1
    b0: tiles 72, markers on 3 routed nets 3
    Error: b0_route_check.tcl, 80 b0: 3 markers left on the routed nets

It reported the pins' left-over M1 patches, not a short against the neighbour: the check's
rules see what the router's own check sees, and no more.
