Run 028: B0 with every data net routed again
============================================

B0's held route left 1,339 markers in the whole-die check on A0's final database, most of them
corner spacing against held wires, and its mend diverged (run 026). B0 now keeps the clock nets'
wires and routes every data net again on the kept guides (``B0_ROUTE=data``), the way A0's first
ECO round closed in run 021. Commit 169752e, 12 threads, build folder of run 027.

Edit
----

The edit's inputs other than ``eco/b0.mk`` were those of run 026, and it gave the same figures:
829 cells added, 710 resized, 224 moved of 84,941 (0.26%). With B0's SDC on sign-off's
extraction of A0's final database, setup was +8.39 ps and hold -0.32 ps before the edit.

Route and swaps
---------------

::

    eco: signal nets to route 80772 (data)
    [INFO DRT-0199]   Number of violations = 0.

Markers by iteration: 36,862, 6,604, 4,851, 649, 296, 142, 100, 24, 12, 12, 8, 5, 5 and 0, in
81 minutes. The mend step found no marker and changed nothing.

=========================  ==============  ==============  ==============
Flow's extraction, B0 SDC  setup WNS (ps)  setup TNS (ps)  hold WNS (ps)
=========================  ==============  ==============  ==============
End of the edit's repair   +5.18           0.00            +5.02
After the route            -68.80          -92.63          +2.06
After the swaps            +6.40           0.00            +2.06
=========================  ==============  ==============  ==============

The swap step made 108 slew swaps and 13 stronger drivers in place, and left 46 drivers with
pins over its 85.5 ps aim. Its setup passes swapped 119 cells and took none back for hold.

Sign-off
--------

``signoff run signoff/lanner_pifo_b0.toml -j 12 --out build/signoff/b0_s11`` on commit 169752e's
build::

    FAIL  electrical   11 of 13 items passed, 167 s
            fail slew/func/SS: 84 pins over; worst u_overflow/_37002_/A1 0.1195 ns (at most 0.09), u_overflow/_37576_/E 0.1146 ns (at most 0.09)
    PASS  frozen       6 of 6 items passed, 245 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lanner_pifo_b0: run once with --record, and commit it
    SIGNOFF FAIL lanner_pifo_b0 (not signed off): 28 passed; failed: electrical, record; not applicable: antenna, rebuilt, levels, faults

Setup +6.402 ps, hold +2.061 ps, routing, DRC, LVS, equiv and frozen pass. The frozen check's
counts are 829 cells added, 0 removed, 2,639 resized (the swaps included), 224 moved (0.279% of
A0's placed cells, against the 2% goal) and 66,018 nets rerouted. Power 101.45 mW is an estimate,
since it rests on the SRAM's typical-only model. The run was not made with ``--record``, so the
record check failed. The release run of ``make signoff`` records it.

Own checks on B0's final database
---------------------------------

``make b0-check-scan`` passes::

    SCAN PASS chains=8 lengths=952,953,952,953,952,953,952,953 flops=7620

``make b0-check-layout`` fails only on the two clock aims that ``signoff/pending`` lists for A0,
whose clock tree B0 keeps::

    slvt: 20150 of 81182 cells, 24.8% (limit 28.0%)
    hold: 4111 buffers of 300.9 um2, 2.85% of the cell area (limit below 8.0%)
    FAULT clock: insertion 391.1 ps misses the aim of 300.0 ps
    FAULT clock: skew 90.4 ps misses the aim of 30.0 ps

``make b0-check-macros-grid``, against A0's final database after its rebuild below, passes::

    check_macros_grid: 12 macros compared
    check_macros_grid: VDD, 37231 shapes unchanged
    check_macros_grid: VSS, 37406 shapes unchanged
    check_macros_grid: PASS

Open
----

- Electrical: 84 pins over 90 ps at SS. The route's detours push loads over the limit that the
  edit met with an estimate. The next step is a second B0 round on this database, as A0's second
  round did (``flow/eco2.tcl``).
- Nets rerouted are 66,018 rather than only those that the edit touched, because the held route
  did not close.

A release run from a second checkout
------------------------------------

A ``make signoff`` from a clean clone at commit c08c13e, with build linked to this folder, started
A0's second ECO round again: its edit stamp held the build folder's path, so the clone's stamp
differed, and the round deleted its results before it was stopped. The stamps of A0's second
round and of B0's edit now hash the settings and the database without paths (commit 0d7f12c), and
``make eco2`` rebuilt the round at 12 threads in about 18 minutes, with the same two
corner-spacing faults and their mend. Its final database has the same SHA-256 as run 027's
(2893b275726095ae...), so A0's sign-off of run 027 stands for it. Since B0's edit stamp changed
with that fix, B0 is built again by the next ``make b0``. No second checkout has yet run the
stages with the new stamps.

Views
-----

``make views-a0`` built all ten views of A0 from run 027's rebuilt final database into
``build/views/a0`` before the second round was deleted. ``make views-b0`` was started and stopped
with the release run, so B0's views were not built.
