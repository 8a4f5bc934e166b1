023: Second ECO round, stronger drivers and every signal net routed again
=========================================================================

Run 022 left one item open on A0's final database (``base_eco``): 2 pins of
``u_overflow/net58046`` at 126.9 and 126.7 ps against the 120 ps data transition at SS. This
run mended the net's driver, routed the design again and read the result with the whole
sign-off run.

What the net needs
------------------

The SLVT ``BUFx4f`` ``u_overflow/load_slew58055`` at (36, 82) um drives 27.15 fF of wire to
four loads at x = 48 to 63 um. Its input slew is 22.2 ps and its output slew 86.8 ps; the rest
comes from the wire. The same database, with sign-off's SS extraction of run 022 read and the
driver replaced in turn (``replace_cell``, so the wire stays as extracted), gave at SS in ps:

=============  ============  ========  ========  ========  ========
driver         driver pin Y  _37173_   _37440_   _37256_   _45428_
                             A2        B1        B1        A2
=============  ============  ========  ========  ========  ========
BUFx4f (now)   86.8          126.9     126.7     115.5     110.8
BUFx5          72.6          117.2     117.0     105.1     100.1
BUFx6f         59.7          109.4     109.1     96.6      91.3
BUFx8          48.9          103.0     102.8     89.9      84.3
BUFx10         38.9          98.0      97.8      84.4      78.7
BUFx12f        31.3          94.7      94.5      80.8      74.9
=============  ============  ========  ========  ========  ========

BUFx5 leaves 2.8 ps under the limit and misses the swaps' aim (114 ps, 5% under it).

Stronger drivers in place
-------------------------

A stronger cell that keeps every wire would need no route. ``flow/eco_upsize.tcl`` takes a
driver that already has the fastest flavour and still leaves pins over the aim, and tries the
stronger cells of its kind and flavour, weakest first. It takes one only at the same origin and
orientation, where the wider outline covers fill alone, every via that lands on an old pin
lands on the same pin of the new cell at least as fully, and no shape of the new cell comes
within the M1 spacing of another net's wire. Fill is removed before and placed again after.
The swap step (``flow/eco_swap.tcl``) runs it after the flavour passes.

On the first round's routed database (``6_1_route.odb``) it refused this driver::

    upsize: u_overflow/load_slew58055 not BUFx5_ASAP7_75t_SL: a via of u_overflow/_11977_ on pin A would lose its landing
    upsize: u_overflow/load_slew58055 not BUFx6f_ASAP7_75t_SL: overlaps PHY_EDGE_ROW_296_2_Right_296
    ...
    upsize: u_overflow/load_slew58055 not BUFx24_ASAP7_75t_SL: overlaps u_flow_state/bank\[2\].u_sram/u_macro

BUFx5 has the outline of BUFx4f, but its input pin ends at 0.207 um, under the router's via at
0.225 um; every wider cell runs into the row's end cap beside SRAM bank 2. It took one other
driver, ``u_overflow/load_slew57957``, from BUFx4f to BUFx5 in place. As a trial at B0's 90 ps,
with buffers and inverters as the only kinds at the time, one pass found 219 drivers with
stronger cells and changed 126 of them in 32 s.

Checks of the new code, each seen to fail on a bad input:

- the landing check refused BUFx5 here (above);
- the fill count: a second ``upsize_in_place`` in one session removed 99,957 fill cells and
  ``filler_placement`` placed none, and the step stopped with
  ``upsize: fill placed again is short: 0 of 99957 cells``. The swap step calls it once.

The first round's swap step ran again with this code (run 022's route kept): 4 drivers over
the aim, none with a faster flavour, 1 upsized in place, the same 46 setup swaps, setup +8.30 ps
and hold +4.68 ps; the two pins stay at 126.67 and 126.47 ps on the flow's extraction.

Second round
------------

``flow/eco2.tcl`` now gives each driver of a pin over the aim the weakest stronger cell of its
kind and flavour that brings every load of its net under the aim with the extracted wire, and
the detailed placer finds the new cells room (the others locked). On the flow's extraction of
the first round's final database::

    eco2: u_overflow/load_slew58055 BUFx4f_ASAP7_75t_SL -> BUFx6f_ASAP7_75t_SL, worst load 126.9 -> 109.4 ps
    eco2: u_overflow/_27177_ AND3x2_ASAP7_75t_SL -> AND3x4_ASAP7_75t_SL, worst load 118.2 -> 78.4 ps
    eco2: u_overflow/_38708_ AND4x1_ASAP7_75t_SL -> AND4x2_ASAP7_75t_SL, worst load 115.7 -> 68.1 ps
    eco: cells resized 3 (0 kept their footprint)
    eco: cells moved 2 of 84941 placed (0.00%)
    eco: nets rerouted 11

A first start routed every signal net again (``LANNER_ECO_REROUTE=all``, commit 79186ab); it
was stopped after its first iteration (34,172 markers) for the held route below.

Held route
----------

``flow/eco_route_held.tcl`` routes only the nets without wires (commit 54e71e5 holds the
version with the near nets described below; the version that landed with this record holds
every wire, as in the runs of this section). Each wired
signal net becomes special for the route, its shapes copied as special wires, which the router
treats as fixed, and its own wire detached; after the route the copies go and every held wire
is attached again, its size in entries and shapes compared.

- In a trial at 2 threads on the edit's database (variant ``heldtest``, not in the Makefile),
  the router read the held nets' old guides and stopped (``DRT-0218 Guide is not connected to
  design``), so a held net's guides go. The next start routed the 11 nets to no marker in 8 min
  (34, 7, 7, 3, 3, 0 markers) and then stopped with signal 11 in
  ``drt::io::Writer::updateDbAccessPoints`` (``dbITerm::setAccessPoint``): the edit's resized
  cells had lost their pin access while the others kept the first route's. The script now
  clears the whole pin-access catalog first, and the router computes it again. A third start
  finished; its comparison of the held wires read a pointer instead of a number and stopped on
  the first net, and now compares the wire's entries and shapes.
- ``make eco2`` at 12 threads: 80,633 nets held (1,660,303 shapes), 11 routed; markers 34, 7,
  7, 3, 3 and 0 in 2 min of detailed routing, 8.2 GB; the whole step took 5 min. The flow's
  extraction then gave setup +8.29 ps and hold +4.68 ps. The swap step found one driver whose
  loads were over the aim, ``u_overflow/load_slew58055``, now at (35.586, 82.080) um: its two far
  loads at 116.09 and 115.86 ps on the flow's extraction, under the limit; no wider cell fits
  there in place. No setup swap was needed.

The whole sign-off run on that database (``signoff run signoff/lanner_pifo.toml -j 12 --record``,
with the electrical row of ``signoff/pending`` removed) gave::

    FAIL  routing      5 of 7 items passed, 866 s
        fail rules/Corner_Spacing/M3: 1 ...: net51960 and u_overflow/_22810_ at 115.983 94.938 um
        fail rules/Corner_Spacing/M5: 1 ...: u_overflow/_22810_ and u_overflow/net48351 at 115.284 85.429 um
    SIGNOFF FAIL lanner_pifo (not signed off): 27 passed; failed: routing

Electrical passed, with setup +8.3 ps and hold +4.7 ps. Both faults lie between a routed net
and a held wire, where the router had reported none: it does not report corner spacing
against the held (special) wires. A second start left as
signal nets every wired net within 1 um of the guides of the nets to route (5,724 nets, 74,909
held); its first iteration ended at 611 markers among them, so the router was routing them
again among held wires, with the same gap wherever they meet one. It was stopped after
that iteration (4.5 min, 16.9 GB), and the held route stays an option
(``make eco2 ECO2_ROUTE=held``).

B0's edit ran on the first held database (``make b0-edit``, before the routing fault was
known): 2,303 buffers in 1,759 nets and 1,929 cells resized for the 90 ps limit, 12 setup
buffers and 260 cells resized for setup, 22 hold buffers; 2,337 cells added, 2,081 resized
(125 kept their footprint), 751 moved of 84,941 (0.88%, against B0's 2%), 8,509 nets to route.
That database is not A0's final one, so B0's edit has to run again on the final one.

Route of every signal net
-------------------------

``make eco2`` with ``ECO2_ROUTE=all`` (commit 54e71e5, 12 threads) routed every signal net
(80,644) again on the kept guides. The first hour shared the machine with a CI dry run.

========================== ======================================================================
markers by iteration       34,172, 9,081, 8,106, 977, 365, 192, 88, 78, 67, 46, 28, 23, 21, 19,
                           19, 14, 14, 14, 14, then 1 from the 20th to the 30th, the last
detailed routing           2 h 18 min, 29.8 GB
left                       one short on M3 between ``u_overflow/_12586_`` and VDD at
                           (72.807, 86.653) um, a 3 nm sliver against the M3 landing of a supply
                           via stack (M2 rail to M5 strap)
flow's extraction          setup +7.17 ps, hold +5.75 ps
========================== ======================================================================

Run 022's route of the same kind ended at none after 17 iterations; this one kept one marker
through its last 11.

Mend
----

``make eco2-mend`` (``flow/eco_mend.tcl``) takes the nets named in the route's markers, removes
their wires and routes them again with every other wire held (``flow/eco_route_held.tcl``,
reading ``6_0_mended.odb``); the full route's database stays as ``6_1_route_full.odb``.

- ``u_overflow/_12586_`` alone: 80,643 nets held, markers 1 through every iteration, the same
  short at the same place.
- With the 162 signal nets that have a shape within 1 um of the marker: 2,053, 1,535 and 1,546
  markers in the first three iterations. Stopped: the rerouted nets are long, the held wires
  leave them little room, and each would meet the same gap in the router's checks against held wires.

Neither gives a clean database, so A0's final database stays the first round's (``base_eco``),
and the second round (``make eco2``) is not in A0's chain.

The first round again
---------------------

The first round's swap step ran again with the in-place upsizing (above), so ``base_eco`` now
holds one BUFx5 more than run 022's database. The whole sign-off run on it
(``signoff run signoff/lanner_pifo.toml -j 14 --record -D layout=base_eco``, ``runs/signoff.csv``)
gave::

    SIGNOFF OPEN lanner_pifo (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 2 pins over; worst u_overflow/_37173_/A2 0.1269 ns (at most 0.12), u_overflow/_37440_/B1 0.1267 ns (at most 0.12)

A first run of the same database read ``SIGNOFF FAIL ... failed: electrical``, since the
electrical row of ``signoff/pending`` had been removed for the held route's run and was put
back only after it had started; it was run again with the row (``runs/signoff.csv`` holds the
second).

Routing, DRC and LVS pass on it, so the in-place BUFx5 (wires kept, fill placed again) met
the kit's rules and the pins' connections there. Its figures equal run 022's: setup +8.3 ps
(+8.297), hold +4.7 ps at FF, clock transition 55.1 ps at TT, port skew 28.1 ps, IR drop 2.68%
on VDD and 2.09% on VSS (estimates), 101.35 mW at TT (an estimate), and the same 2 pins at
126.9 and 126.7 ps.

Own checks on the final database
--------------------------------

- ``make check-scan``: ``SCAN PASS chains=8 lengths=952,953,952,953,952,953,952,953 flops=7620``.
- ``make check-xcheck``: ``XCHECK PASS accepted=2176 departed=1520``.
- ``make check-layout``: 80,353 cells, 53.8% of the core, SLVT 23.5%; clock insertion 389.5 ps
  at most and 332.8 ps mean, skew 90.9 ps (77.4 ps among the flops): the two clock aims in
  ``signoff/pending``, as in run 022.
- ``make check-floorplan-final``: 3 faults, all listed as open.
- ``make views-a0``: A0's ten views rebuilt from this database in 3.9 min.
- ``doc/layout.png`` drawn again from it (``QT_QPA_PLATFORM=offscreen``; without it the
  picture script stopped on GUI-0077, with no display).

Known duplicates
----------------

``duplicates --change`` lists two pairs that this run added: the end of
``flow/eco_route.tcl`` and ``flow/eco_route_finish.tcl`` (the first round's route script keeps
its own copy, since a change to it routes the first round again for 2 h 10 min), and the loop
over a wire's shapes in ``flow/eco_route_held.tcl`` and ``flow/eco_upsize.tcl``.
