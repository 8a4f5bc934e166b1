Run 031: B0's second round routed with wires held by their wire type
=====================================================================

``make b0 NUM_CORES=12`` at commit 0dd8eda, from the build folder of run 030, whose first lines
said "inputs unchanged, results kept" for every A0 stage and for every step of B0's first round
(``base_eco2_b0_1``), which the end of run 030 had built again under the split makefiles. So only
B0's second round (``base_eco2_b0``) ran. It ran three times, with changes between them
(commit 2d54e82); the third gave B0's final database.

First try: the held route of flow/eco_route_held.tcl
----------------------------------------------------

Edit (``eco/b0_2.tcl`` of commit 460fff5, 03:08 to 03:19): 56 drivers over 85.5 ps, 45 upsized,
11 buffered, none left; 11 cells added, 45 resized, 21 moved of 85,770 placed (0.02%), 188 nets
to route; setup +6.40 ps, hold -3.13 ps on the edit's estimate, as in run 030's trial.

The held route (every wired net held as a special net) was at 639, 118, 96, 46, 41, 38 and 38
markers after its first iterations. Run 030's held route had left 105 markers that only the
check after it found, so this one was stopped at 03:27 for the route below.

Second try: wires held by their wire type
-----------------------------------------

``eco/b0_2_route.tcl`` leaves every wired net a signal net and, for the route, gives it a copy
of its wire in which every path has the wire type FIXED; the router reads such a net as fixed
(it does not rip it up or write it back). A scratch script first copied all 81,267 wires of the
edit's database in 41 s, and every copy equalled its wire entry by entry but for the wire-type
bits. In the route the copies are compared with the wires before and after, and after the route
each net gets its own wire back.

On the same edit, the route of 217 nets among 81,267 held ones went 990, 72, 59, 18, 18, 2 (seven
times), 4, 2 (four times) and 0 markers in 18 iterations (router 37 minutes, 03:31 to 04:09,
peak 32.9 GB). No held copy had changed. The flow's extraction afterwards: setup +6.39 ps, hold
+2.02 ps.

``flow/eco_route_check.tcl`` then checked the window around each routed net. It took 13 s a
net; after 133 of the 217 nets (29 minutes) it had found 3 markers, all shorts on M2 between a
routed net and a held one, at cells that the edit moved or added: ``u_overflow/_38429_`` (OR3x1
to OR3x2, moved 1.2 um), the cell beside it, and the new buffer ``u_rank/b0_buffer_559326``. A
scratch ``drt::check_drc`` of the same box, with every other net given the FIXED copy, found the
same two shorts there, so the rule check sees wires of type FIXED; the router did not report
them. The check was stopped there.

The slew on that routed database (a scratch script: ``6_1_route.odb`` with its SPEF, B0's SDC,
the limit set to 90 ps, slow corner) had 14 pins over 90 ps, worst 111.6 ps at
``u_overflow/fanout44608/A``, all on one net: the loads of the BUFx4 that the edit had put after
``u_overflow/_28945_`` (AND2x6), and the buffer's own output at 99.3 ps. The edit had measured
83.2 ps there. The buffer drives the driver's old net, whose extracted wire names the driver's
output pin, which is no longer on it (STA-1651), so the timer read that net without its wire. No
other pin was over 90 ps.

Changes (commit 2d54e82)
------------------------

- ``eco/b0_2.tcl``: while a buffer is measured, it takes the driver's instance name and the
  driver a name of its own, and the extracted wire is read again, so that the old net's wire
  starts at the buffer's output (same pin name, same place). The names go back after the last
  buffer. The driver's input nets then lose the node of the driver's pins while a buffer is
  measured (STA-1651 on 2 such nets), so the setup slack of a buffered driver is an estimate.
- ``eco/b0_2_mend.tcl`` (the mend's choice of nets for B0's second round): every signal net in a
  marker loses its wire, routed or held, and so does every net with a wire on M1 to M3 over a
  cell at a marker; they are routed again on their own guides by ``eco/b0_2_route.tcl``.
  ``eco/b0_2_mend_guides.tcl`` goes, since no guide is widened any more.
- The route and each pass of the mend are checked over the whole die in 20 um tiles
  (``eco/b0_route_check.tcl``).
- The Makefile's mend step takes its script and its route from ``ECO_MEND_SCRIPT_`` and
  ``ECO_MEND_ROUTE_`` with the step's name; both are empty for A0, whose stamps stay as they
  were (``eco2-mend: inputs unchanged, results kept`` in the third try's log).

Third try: B0's final database
------------------------------

Edit (04:33 to 05:01): 56 drivers over 85.5 ps, 45 upsized, 10 buffered, 1 left. The buffer for
``u_overflow/_28945_`` is now a BUFx6f, measured at 85.3 ps. ``u_overflow/load_slew57077``
(BUFx16f, 86.9 ps, under the 90 ps limit and over the aim) is left: no buffer of its flavour
brought its loads under the aim. 10 cells added, 45 resized, 21 moved of 85,770 placed (0.02%),
186 nets to route; setup +6.40 ps, hold +2.06 ps.

Route of 216 nets among 81,267 held: markers 967, 74, 67, 24, 24, 1 (seven times), 2, 1 (four
times) and 0 in 18 iterations (router 35 minutes, 05:04 to 05:39, peak 34.4 GB); no held copy
changed. Setup +6.39 ps, hold +2.02 ps on the flow's extraction. The slew on this database (the
scratch script above): no pin over 90 ps. The tile check (72 tiles, 12 minutes) found 1 marker on
the routed nets: the short at ``u_rank/b0_buffer_559326`` again.

Mend, one pass (05:51 to 06:30): the marker's two nets, and the three other nets with a wire on
M1 to M3 over the new buffer, lost their wires; ``eco/b0_2_route.tcl`` routed the 5 nets among
81,478 held: markers 13 and 0 in 2 iterations (router 20 minutes, peak 33.0 GB). The tile check
of the 5 mended nets found no marker, so the pass was the last (``b0-2-mend: no marker on the
mended nets after pass 1``).

Swaps (06:30 to 06:37): the slew pass found 4 drivers over 85.5 ps and gave 2 a stronger cell in
place; no setup endpoint under 5 ps. Flow's extraction at the end: setup +6.39 ps, hold +2.02 ps.

=========================  ==============  ==============  ==============
Flow's extraction, B0 SDC  setup WNS (ps)  setup TNS (ps)  hold WNS (ps)
=========================  ==============  ==============  ==============
Before the edit            +6.40           0.00            +2.06
After the route            +6.39           0.00            +2.02
Final database             +6.39           0.00            +2.02
=========================  ==============  ==============  ==============

The second round took 2 h 4 min at 12 threads: edit 28 minutes, route 38, tile check 12, the
mend's pass 39, swaps and final 7.

Views
-----

``make views-b0 NUM_CORES=2`` (06:38 to 06:42) built B0's ten views into ``build/views/b0``:
GDS, LEF, netlist, the SS and FF Liberty views, the three SPEF files and the two SDC files. The
clock-to-output of ``out_valid`` at the smallest load in the tables is 431.6 ps in the SS view and
255.6 ps in the FF one.

Release runs
------------

Two runs of ``make signoff NUM_CORES=12``, each from a clean clone at ``/work/rel``, beside the
project's folder, so that ``lock`` applies, with ``build/`` linked to the build folder above.
Every stage said "inputs unchanged, results kept", B0's second round included.

The first, at commit 2d54e82 (06:38 to 07:06), gave SIGNOFF PASS for A0 (28 passed) and SIGNOFF
FAIL for B0 (28 passed; failed: electrical). B0's electrical check found no pin over 90 ps in any
corner or mode and failed only on ``signoff/pending``'s row ``lanner_pifo_b0:electrical``
("nothing fails under the pending row ... remove the row"). Commit 5a4413b takes the row out.

The second, at commit 5a4413b (07:06 to 07:38), is release 1.0's release run.
``build/release/summary.txt``::

    a0 signoff run: SIGNOFF PASS lanner_pifo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    a0 check-scan: PASS
    a0 check-xcheck: PASS
    a0 check-layout: FAIL
    a0 check-floorplan-final: PASS
    b0 build: PASS
    b0 signoff run: SIGNOFF PASS lanner_pifo_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    b0 b0-check-macros-grid: PASS
    b0 b0-check-scan: PASS
    b0 b0-check-layout: FAIL

- A0's figures in ``runs/signoff.csv`` are unchanged (setup +8.394 ps, hold +4.684 ps, 101.35 mW,
  an estimate). B0's 21 figures are new there: setup +6.391 ps, hold +2.02 ps, 10,546.5 um2 of
  cells, 582,430 um of wire, 0.299% of A0's cells moved, 101.454 mW (an estimate: it rests on the
  SRAM's typical-only model). Both release runs wrote the same figures.
- B0's electrical check: no pin over 90 ps; worst slew 87.06 ps at SS at
  ``u_overflow/_38858_/B3`` (both modes), 87.0 ps at FF and 84.85 ps at TT at
  ``u_overflow/_45732_/C``; worst capacitance 8.25 fF against 23.04 fF.
- B0's frozen check: logic, ports, pins, pin order, outline and clock tree unchanged; 839 cells
  added, 0 removed, 2,653 resized, 240 moved, 66,035 nets rerouted.
- Own checks on B0: ``SCAN PASS chains=8 lengths=952,953,952,953,952,953,952,953 flops=7620``;
  ``check_macros_grid: PASS`` (12 SRAMs, both supplies' shapes unchanged); ``flow/check_layout.tcl``
  fails on the two clock aims only (insertion 391.1 ps, skew 90.4 ps; SLVT 24.8%, hold buffers
  2.85% of the cell area), as on A0 (389.5 ps, 90.9 ps), where ``signoff/pending`` lists them.
- The target ends with an error, since ``check-layout`` fails on both revisions.

Release bars
------------

``signoff run ... --release`` (the release bars, under which an open item fails) in the clone,
each with its own ``--out``, after the release run:

- A0, at 5a4413b: ``SIGNOFF PASS lanner_pifo: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults``. Its record check compared the figures with ``runs/signoff.csv``.
- B0, at 5a4413b: ``SIGNOFF FAIL lanner_pifo_b0 (not signed off): 29 passed; failed: record``,
  since ``runs/signoff.csv`` had no row for B0 yet.
- B0, at 1baa8ed, which commits B0's 21 figures: ``SIGNOFF PASS lanner_pifo_b0: 30 passed; not
  applicable: antenna, rebuilt, levels, faults``.

The mutants check of these runs listed the three survivors of run 025 again (5, 10 and 14).

Known weaknesses
----------------

- The router did not report the shorts between a routed net and a held wire of type FIXED at the
  pins of moved or new cells (3 in the first route, 1 in the second); only the check after the
  route found them, and the mend then routed both nets and the wires over the cell again. The
  route alone is therefore not a clean result; the tile check and the mend stay part of it.
- While a buffer is measured, the driver's input nets lack the node of the driver's own pins
  (the extracted wire names the pins by the swapped instance name), so the driver's setup slack
  in the edit's log is an estimate; sign-off's setup slack (+6.39 ps) is measured.
- ``duplicates`` finds that ``eco/b0_2_route.tcl`` repeats 49 lines of
  ``flow/eco_route_held.tcl`` (the list of nets to route, the pin-access clearing and the
  keep-outs) and ``eco/b0_2_mend.tcl`` 17 lines of ``flow/eco_mend.tcl`` (reading the marker
  reports). Both flow files are among A0's hashed inputs, so sharing the code would build A0's
  second round and all of B0 again.
- The second round left ``u_overflow/load_slew57077`` (BUFx16f) at 86.9 ps on the flow's
  extraction, over the edit's 85.5 ps aim and under the 90 ps limit; sign-off's worst pin is
  87.06 ps.

CI
--

``.ci/run`` from a clean clone of commit 1baa8ed with an empty environment
(``env -i HOME=... PATH=/usr/local/bin:/usr/bin:/bin``), beside B0's release-bar run: 5 of 5
passed in 15 minutes (flow to global placement 843 s, signoff-early 65 s, floorplan check 4 s,
signoff-sources 103 s, four-state 3 s).
