022: Timing ECO on run 016 with all changes, setup swaps and a second round
============================================================================

Run 021's record left the ECO's route with all changes (constant trees to tie cells, repair
10% under the slew limit, swaps after the route) stopped at 72 markers. This run finished it,
read it with the whole sign-off run, and closed what was left on the routed database.

Route
-----

``make eco`` (commit ba7d51f, 12 threads) started again at the route from the edit step's
database (791 cells added, 19 removed, 331 resized, 122 moved of 84,169, 2,260 nets changed;
setup +10.76 ps and hold +5.42 ps on sign-off's SPEF before the route). Every signal net lost
its wire and kept its guide (80,644 nets):

========================== ======================================================================
markers by iteration       34,247, 9,016, 8,017, 1,131, 395, 181, 72, 43, 42, 38, 18, 13, 10, 9,
                           9, 9, 0 (the 16th, a stubborn-tiles iteration, ended at none)
time, peak memory          2 h 10 min, 30.6 GB
wire, vias                 585.1 mm, 924,566 (sign-off's figures)
========================== ======================================================================

No DRT-1231 stopped it. The flow's extraction of the routed database then gave::

    eco: after the repair, extracted again
    worst slack max -40.36
    worst slack min 4.68
    tns max -170.61

The route lost 51 ps of setup against the edit step's estimate (run 021's first round lost
10 ps). The estimate takes the changed nets from placement, and the route's detours are longer.

Swaps, first version
--------------------

The swap step of commit ba7d51f found 20 drivers over 114 ps at SS, swapped 18 and then 1 more,
and left 4 that were SLVT already. Setup rose to -14.54 ps. The whole sign-off run on that
database (``signoff run signoff/lanner_pifo.toml -j 14``, 13 min) gave::

    SIGNOFF FAIL lanner_pifo (not signed off): 24 passed; failed: routing, drc, lvs, slack;
        open: electrical
    routing, drc, lvs: nothing fails under the pending row ...: remove the row
    fail setup/func/SS: -0.014536 ns, u_overflow/queue_list_q[0][0]$_DFF_P_/QN to
        u_insert/threshold_q[16]$_DFFE_PP_/D; 8 of 16514 endpoints miss, by 0.08691 ns in all
    fail slew/func/SS: 2 pins over; worst u_overflow/_37173_/A2 0.1267 ns,
        u_overflow/_37440_/B1 0.1265 ns

Routing, DRC and LVS now pass: writing the database before the extraction kept the router's
patches. DRC counted no judged marker (66,880 in the 18 rules that stock blocks break too). The
constant nets are gone from the slew list. Hold +4.7 ps at FF, IR drop 2.68%, power 101.35 mW.

The worst path runs from the overflow's queue list through the insert unit's threshold
registers, with RVT and LVT cells and two wire buffers on it, and 26 ps of clock skew against
it (327.2 ps launch, 300.8 ps capture).

Setup swaps
-----------

``repair_timing -setup -sequence vt_swap`` stopped with signal 11 in the global router's
callback (``grt::GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``), on a database
opened without global routes. The swap step (``flow/eco_swap.tcl``) now makes its own setup
swaps: each pass takes the paths under 5 ps at SS and speeds every cell on them up by one
flavour; a swapped cell that leaves a path under 2 ps of hold at FF or SS goes back. On this
database::

    swap: setup pass 1, 8 endpoints under 5 ps, 46 swapped
    swap: setup pass 2, 0 endpoints under 5 ps, 0 swapped
    swap: setup swaps kept 46, taken back for hold 0
    worst slack max 8.30
    worst slack min 4.68

Sign-off's timing on it (``--only parasitics,slack,electrical``) gave setup +8.3 ps and hold
+4.7 ps, and the same 2 pins at 126.9 and 126.7 ps.

The route and the swaps are now steps of their own (``make eco-route``, ``make eco-swap``),
and the route's database is kept as ``6_1_route.odb``, so a change to the swaps no longer
routes again. The route's database of this build was kept from the run above after its first
swap pass (19 cells), which the step then repeats without a change, and its stamp was written
for the unchanged route script.

The slew left
-------------

Both pins are loads of ``u_overflow/net58046``, which an SLVT ``BUFx4f`` drives over 27 fF of
wire to four loads 27 um away. ``repair_design`` does not mend it on the routed database: at
the limit itself it reported "Found 1 slew violations" and changed nothing, since it judges a
buffer from the placement's Steiner estimate, which misses the route's detour. At 10% under
the limit it buffered 67 other nets (111 buffers).

Second round
------------

A second round on the routed and swapped database (``make eco2-edit``, ``eco2-route``,
``eco2``, variant ``base_eco2``) routes only what it changed.

- First attempt: ``repair_design`` 10% under the limit and the scan-enable nets routed again
  (713 nets). DRT-1231 at the scan-in pin of ``u_overflow/bucket[13].size_q[10]`` after two
  iterations, then after the restart 5,303, 1,256, 1,008, 541 and 527 markers and 526 to the
  30th iteration. 368 of them were spacing between clock wires and the supply rails on M1 and
  M2, the rest mostly on the long scan-enable nets. Stopped.
- ``flow/eco2.tcl`` now gives each driver of a pin over the limit the next drive strength of
  its kind and flavour: ``u_overflow/load_slew58055 BUFx4f_ASAP7_75t_SL -> BUFx5_ASAP7_75t_SL``,
  2 nets to route, no cell moved.
- Second attempt: the route of those 2 nets stopped with DRT-1231 at the scan-enable pin of
  ``u_array/block[5].boundary.place_q[51]``, far from the change; the restart added that net
  and counted 488 markers after the first iteration, most of them already in the kept wiring
  as the router sees it in its incremental mode (spacing of clock wires to the rails). The
  operating system then stopped the router for lack of memory, since a sign-off run had been
  started beside it (30.6 GB and the run's own routing check). Not tried again in this run.

The route of every signal net on the kept guides is the only mode that has converged on this
design (run 016's own route, run 021, this run); the incremental mode stalled or stopped in
four starts. The second round is in the Makefile (``make eco2``) but not in A0's chain, and
A0's final database is the first round's (``base_eco``).

Whole sign-off run
------------------

``signoff run signoff/lanner_pifo.toml -j 14 --record`` on ``base_eco`` with the pending rows of
routing, DRC and LVS removed (``runs/signoff.csv`` holds this run) gave::

    SIGNOFF OPEN lanner_pifo (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +8.3 ps, hold +4.7 ps (FF), clock transition 55.1 ps at TT, port skew 28.1 ps, IR drop
2.68% on the worse rail (an estimate), 101.35 mW at TT (an estimate: 83.7 mW are the SRAMs').
The electrical item is the 2 pins above.

Own checks on the final database
--------------------------------

- ``make check-scan``: ``SCAN PASS chains=8 lengths=952,953,952,953,952,953,952,953 flops=7620``.
- ``make check-xcheck``: ``XCHECK PASS accepted=2176 departed=1520``.
- ``make check-layout``: 80,353 cells, 53.8% of the core, SLVT 23.5%, hold buffers 2.84%
  (4,080); clock insertion 389.5 ps at most (an SRAM pin; 376.1 ps at the flops) and 332.8 ps
  mean, skew 90.9 ps (77.4 ps among the flops): both aims missed, as listed in
  ``signoff/pending``.
- ``make check-floorplan-final``: 3 faults, all listed as open (utilization 45.3% at synthesis;
  array band 51.3% against 44.2%; 563 cells of other units in the array band). The target read
  the synthesis report from the ECO's folder, where there is none, and now runs in the routed
  flow's variant.

What was not run
----------------

B0, its sign-off and its views were not built on this database. The second ECO round has not
finished a route.

Views
-----

``make views-a0`` on the final database (3 min 56 s, after the record above) wrote all ten
views into ``build/views/a0``: GDS, LEF, Liberty at SS and FF, netlist, SPEF under three corner
names and the SDC of each mode.
