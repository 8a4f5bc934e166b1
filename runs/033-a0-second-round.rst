Run 033: A0's second ECO round on the current sources, with wires held by their wire type
=========================================================================================

``make eco NUM_CORES=12`` in run 032's build folder, which this machine kept. Every stage up to
the first round's swaps was kept ("inputs unchanged"); only the second round ran again. Its
edit is run 032's last one (commit af6645d): it moves ``clkbuf_4_15__f_u_insert/entry_clk``
(7 flip-flops over 57 ps at SS) from (167.5, 65.3) to (221.9, 56.7) um and
``clkbuf_3_0_0_u_overflow/link_group[5].group_clk`` (20 flip-flops) from (46.8, 81.0) to
(26.8, 79.4) um, to the middle of their flip-flops, gives ``u_overflow/load_slew58119`` a
BUFx2 in place of its HB1xp67 (165.0 to 60.9 ps at its load) and ``u_overflow/wire58125`` a
BUFx3 (118.3 to 86.4 ps). Setup and hold on the edit's estimate: +6.98 ps and +5.57 ps.

Route with wires held by their wire type
----------------------------------------

In run 032 the route of the 8 changed nets among wires held as special nets
(``flow/eco_route_held.tcl``) ended at 7 or 8 markers, and its mend stopped with DRT-0155. The
second round now holds every other wire as a copy of wire type FIXED, as B0's second round did
in run 031 (``flow/eco_route_fixed.tcl``, moved from ``eco/``), so that the router checks its
wires against them by every rule, and mends with ``flow/eco_mend_fixed.tcl``, which routes again
each net in a marker and each net with a wire over a cell at a marker.

First try (working tree after 7bd4371): the router's markers went 233, 65, 39, 34, 34 in the
first five iterations (the first two take about 10 minutes each at 12 threads, 32 GB at peak,
since the router works over the whole die; later ones 2 to 3 minutes). The run was stopped in
the sixth. The moved clock buffers now sit under wires that the route held, which the router
can neither move nor report as a fault of a held net.

Second try: the edit also takes the wire off each signal net with a wire or via on M1 to M3 over
a cell that it added, moved or resized (``flow/eco_wires_over.tcl``), and the route routes those
nets again on their guides: 34 nets over the 4 changed cells, 42 nets to route in all. Router
markers: 484, 77, 46, 29, 27, 27, 6 ... 8, 3, 3 after 30 iterations (1 h 19 min). Left:

- ``clknet_0_u_overflow/link_group[5].group_clk`` against VSS and the obstruction of
  ``u_flow_state/bank[2].u_sram`` on M4, (43.86, 79.63) to (45.57, 79.66) um. This is the parent
  net of the moved buffer. The buffer's 20 flip-flops lie west of that SRAM (x 37.26 to 45.62 um)
  and the net's other loads east of it, so the net now crosses the SRAM; its guide crosses on M6
  from x = 37.05 to 48.45 um, and the router took M4 inside the SRAM's east edge.
- ``u_overflow/net58116`` (the new BUFx2's load net) against ``u_overflow/_18738_`` on M3.

The window check around the 42 routed nets (``flow/eco_route_check.tcl``) found 6 markers: those
three, two shorts on M6 between the parent net and ``u_overflow/net49672``, and one corner
spacing between two routed nets on M2. The mend's first pass routed 68 nets again: the nets
in the markers and those with a wire over a cell at a marker. Its markers went 1,182, 287, 218,
99, 64, 55, 55 in seven iterations of about 5 minutes each, and the run was stopped.

Route of every signal net (commit 6e5df23)
------------------------------------------

The second round now routes every signal net again on the kept guides (``ECO2_ROUTE=all``, the
default), as the first round does. On the same edit (kept, "inputs unchanged"), the route of
80,566 nets went from 33,452 markers to 8,634, 7,468, 924, 264, 93, 56, 42, 33, 33, 21, 21 and 0
in 13 iterations: 1 h 21 min at 12 threads, 30.4 GB at peak, 585,249 um of wire. No marker was
left, so the mend changed nothing. The swaps found 4 drivers over 114 ps on the flow's
extraction: 2 took a faster flavour, 1 an INVx2 in place, and one OR4x2 did not fit
(``u_array/block[1].u_block/_3743_``). No setup endpoint was under 5 ps. On the flow's
extraction: setup +5.71 ps, hold +3.84 ps.

Sign-off
--------

``signoff run signoff/lanner_pifo.toml -D layout=base_eco2 -j 10 --record --out
build/signoff/a0-033`` on that database (commit 6e5df23, 8 min)::

    SIGNOFF PASS lanner_pifo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- slack: setup +5.706 ps at SS (``u_overflow/queue_valid_q[0]`` to ``u_overflow/floor_q[23]``),
  hold +3.838 ps at FF (a scan shift path from ``link_group[5]`` to ``link_group[4]``), 40,852
  timed endpoints, one exception; ``scan_en`` setup in shift mode +5.33 ns at SS.
- electrical: no pin over; worst data transition 116.6 ps at SS (``u_array/_1313_/D``).
- clocks: clock pins at most 50.46 ps at TT (60 allowed), 0 of 7,620 over; port skew 27.7 ps at
  SS.
- ir: 2.53% on VDD, 1.93% on VSS (estimates). Power 101.73 mW at TT (an estimate).
- routing, DRC (56 of 276 windows), LVS, equiv, gatesim: pass.

The figures are in ``runs/signoff.csv``.

Own checks on the final database
--------------------------------

- ``make check-scan``: SCAN PASS, 8 chains of 952 or 953 flops, 7,620 in all.
- ``make check-xcheck``: XCHECK PASS.
- ``make check-floorplan-final``: 3 faults, all held open within their rows of
  ``signoff/pending``: utilization 45.2% at synthesis; array band 51.1% against 44.2% for the
  rest, 355 cells of other units in it (bounds 52.0%, 33.0%, 600). The bands row now names these
  figures.
- ``make check-layout``: fails on the two clock aims, as in release 1.0: insertion 392.3 ps at
  most (338.9 ps mean) against 300 ps, skew 94.7 ps (70.4 ps among the flip-flops) against 30 ps.
  Utilization 53.8%, SLVT 23.8% of cells (28% allowed), hold buffers 3.11% of cell area (4,458).
  ``signoff/pending`` takes the clock figures.

``doc/layout.png`` is drawn again from this database (``flow/routed_picture.tcl``,
``QT_QPA_PLATFORM=offscreen``).

Views
-----

``make views-a0 NUM_CORES=4`` built A0's ten views from this database into ``build/views/a0``,
one corner a session. The Liberty views have setup and hold arcs from ``scan_en`` to ``clk``:
setup 281.4 ps (rise) and 269.1 ps (fall), hold 98.0 ps and 110.2 ps in the SS view; setup
159.2 ps and 166.8 ps, hold 59.4 ps and 61.0 ps in the FF view.

Not done in this run
--------------------

B0 on this database, the release run of ``make signoff``, and B0's views.
