Run 032: the per-flow order fixes, the derated SRAM checks and scan_en, through the flow
======================================================================================

``make eco NUM_CORES=12`` into an empty build folder on a replaced machine, first at commit
8d9723d and then at 0ccacac. Commit 8d9723d changes three RTL units and the constraints:

- ``pifo_flow_state``: each flow-state bank reads the held flow's row only when the held word
  is in that bank; every other bank keeps the scrub's row. Before, every bank that ``in_data``
  did not address read the held row, so the scrub judged one flow and wrote its result into
  another (``scrub_held``: flow 261 read 0x4000049c).
- ``pifo_rank``: a deadline descriptor whose finish tag leads its base by 2^27 or more writes the
  tag back unchanged. Before, a flow sending faster than its cost ran its tag 2^29 ahead, and
  the next rank fell back to T + param (``deadline_lead``).
- ``pifo_overflow``: the floor stays a lower bound after a step back while the low list's last
  entry is on its way to the refill buffer (``floor_step_back``).
- ``func.sdc`` and ``shift.sdc``: the SRAM's setup and hold checks get 1.10 (``-cell_check``);
  shift mode no longer holds ``scan_en``, so its paths are timed at the shift clock. After the
  tree the flow times ``scan_en``'s hold and not its setup (``flow/post_cts.tcl``), and so does
  B0's repair (``eco/b0.tcl``).

Synthesis
---------

At 8d9723d: 66,440 cells, 11,538.8 um2 of cells and SRAMs, 44.9% of the frozen core. At
0ccacac: 67,074 cells, 11,613.2 um2, 45.2% (release 1.0: 67,425 cells, 45.3%).
``signoff/pending`` takes the figures of 0ccacac.

First try: the floor compared with the new base (commit 8d9723d)
-----------------------------------------------------------------

The fix as first written took the floor as the lower of the low list's minimum and the new
base, with one serial compare after both multiplexers. Placement's repair could not close it::

       0* | ... | -535.717 |   -85085.2 |  -150603.4 |   2289 | u_overflow/floor_q\[29\]$_SDFF_PP0_/D
    final | ... |  -57.922 |    -8226.2 |    -5736.4 |    355 | u_overflow/floor_q\[29\]$_SDFF_PP0_/D

The run was stopped as the tree began. Commit 0ccacac keeps the floor a plain multiplexer of
the low list's minimum and base, as before, and lowers that minimum to the new base in the step
back instead. Both of its compares are between registers, and the step back only selects one.
The floor is then at or below the list's minimum and base until the list has drained, which the
unit bench's new floor monitor checks every cycle.

Second try (commit 0ccacac)
---------------------------

=====================  ==================  ==================  ================
Stage                  setup WNS (ps)      hold                note
=====================  ==================  ==================  ================
placement repair       -1.3 (1 endpoint)                       u_flow_state bank 2 ``wmask_in[63]``
clock tree             -5.30, TNS -23.4    +13.97
global route           -2.12, TNS -2.32    0 violations        overflow 0, 720,665 um
=====================  ==================  ==================  ================

Release 1.0 (run 016) had -9.0 ps at global route with 722,436 um of wire.

Floorplan check
---------------

``flow/check_floorplan.tcl`` now holds a miss open only within its row of ``signoff/pending``.
On the first try's globally placed database (8d9723d) it gave utilization 44.9%, the array
band 42.2% against 33.9% for the rest, and 96 cells of other units in the band. It was seen to
fail on these inputs:

- the old row's 45.3%: ``FAULT utilization: 44.9% at synthesis, planned 48% (listed in
  signoff/pending, but its row gives 45.3%, measured 44.9%)``;
- the old band row, which gave no bounds: ``... but its row gives no bounds for the array band,
  the rest and the cells of other units``;
- a bound of 90 cells: ``... measured 42.2%, 33.9% and 96 cells, outside the row's 52.0%, 33.0%
  and 90``;
- a synthesis report without an area, and a database without the band:
  ``FAULT utilization: no top-module area in synth_stat.txt (a failure to measure is never
  open)`` and ``FAULT bands: the block records no array band (a failure to measure is never
  open)``.

A CI dry run at commit b4a43d3 (sources of 0ccacac) then failed it on the utilization row,
which still gave the first try's 44.9%: ``FAULT utilization: 45.2% at synthesis, planned 48%
(listed in signoff/pending, but its row gives 44.9%, measured 45.2%)``, with the bands at 42.5%
against 34.3% and 80 cells held open. The row now gives 45.2%.

Bench
-----

``signoff run signoff/lanner_pifo.toml --only lock,design,bench,mutants,coverage -j 3`` at
commit 235201b: lock, design, bench (15 of 15), coverage (99.8% of lines, 99.8% of branches) and
mutants (26 of 30, 20 of 20 in control) pass. The survivors were 5, 10 and 14 of run 025 and a
new one, 3 (``~low_occupied`` inverted in ``move_back``). With it, an entry below base joins the
empty low list instead of stepping the calendar back, and a later step back can then file a
flow's earlier spill behind its later one. The case ``low_list_step`` (commit f2655cf) builds
that, and the same command with ``design,bench,mutants,coverage`` at f2655cf gave 27 of 30
(survivors 5, 10 and 14), 20 of 20 in control, and 99.8% of lines and branches. On the mutant
the case fails with ``flow order: flow 110 sent its packet 1, expected packet 0``.

Not done in this run
--------------------

Detailed routing, A0's ECO rounds, sign-off of A0, B0 on the new database and the release run.
