Run 029: A0 rebuilt from an empty folder by the release target, and B0 in two rounds
======================================================================================

The machine was replaced again, and the build folder of runs 027 and 028 went with it.
``make signoff NUM_CORES=12`` ran from a clean clone of commit 60c6268 at ``/tmp/rel``, with
``build/`` linked to a new, empty folder under ``/var/cache``. Commit 60c6268 changes
``make signoff`` so that A0 is signed off and checked before B0 is built, and B0's build gets a
result line of its own (``b0 build``), so that A0's release lines come first.

The run was stopped at B0's build, before any B0 result: B0 is made in two rounds from commit
d1e9b2b on (below), and the clone's B0 stage was of the one-round layout. B0 was then started
again from the same build folder at commit 96f47b2 (``make b0 NUM_CORES=12``), whose first lines
said "inputs unchanged, results kept" for every A0 stage from synthesis to ``eco2``. Its route
had not ended when this record was written. This run is therefore not the release run of
release 1.0: that needs B0 built and signed off in the same run.

A0 from an empty folder
-----------------------

The flow started at 15:37 and A0's final database was written at 19:37, 4 h 0 min from an empty
folder at 12 threads (run 027: 4 h 26 min on the machine before). Each figure below equals the
one that run 027 recorded:

=================================  ========  ======================================================
stage                              ended     figures (equal to run 027)
=================================  ========  ======================================================
global placement                   15:46     database ``sha1sum`` eac87aba893a2ddf39c6, as CI's
global route                       16:05     722,436 um of wire
detailed route                     17:18     markers by iteration 34,099, 8,899, 7,911, 1,012,
                                             403, 249, 173, 105, 66, 35, 22, 12, 5, 4, 4, 4, 0
first ECO round, edit              17:29     791 added, 19 removed, 331 resized, 122 moved of
                                             84,169 (0.14%), 2,260 nets
first ECO round, route             19:15     markers 34,247, 9,016, 8,017, 1,131, 395, 181, 72,
                                             43, 42, 38, 18, 13, 10, 9, 9, 9, 0; setup -40.36 ps,
                                             TNS -170.61 ps, hold +4.68 ps (flow's extraction)
first ECO round, swaps             19:17     46 setup swaps, none taken back; setup +8.30 ps,
                                             hold +4.68 ps
second ECO round, edit to final    19:37     3 drivers upsized, 2 cells moved, 11 nets routed
                                             among held wires; the mend's check found no marker
                                             on the routed net
=================================  ========  ======================================================

The SHA-256 of ``base_eco2/6_final.odb`` is
2893b275726095aecb4a999097fc13ef3d97c8677650c5fe2991eb1ed4bca90a, the same as run 027's.

A0's release lines
------------------

``build/release/summary.txt`` (commit 60c6268)::

    a0 signoff run: SIGNOFF PASS lanner_pifo: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    a0 check-scan: PASS
    a0 check-xcheck: PASS
    a0 check-layout: FAIL
    a0 check-floorplan-final: PASS

- The sign-off run (``signoff run signoff/lanner_pifo.toml -D layout=base_eco2 -j 12 --record``)
  took 12 minutes. Its 20 figures, written to the clone's ``runs/signoff.csv``, left the file
  equal to main's: setup +8.394 ps, hold +4.684 ps, 101.35 mW (an estimate), 10,468 um2 of
  cells, 585,110 um of wire.
- ``lock`` was not applicable there, since a clone outside the project's folder has no locked
  limits beside it to compare. ``signoff lock`` in the project's own checkout passes
  (``LOCK PASS``, 0 of 1 locked files missing or changed). The release run must run where the
  locked limits lie beside the checkout.
- Own checks: ``SCAN PASS chains=8 lengths=952,953,952,953,952,953,952,953 flops=7620``;
  ``XCHECK PASS accepted=2176 departed=1520``; ``flow/check_layout.tcl`` 2 faults, the clock
  aims (insertion 389.5 ps at most, mean 332.8 ps, skew 90.9 ps; SLVT 23.5%, hold buffers 2.84%);
  ``flow/check_floorplan.tcl`` on the final database: 3 faults, all 3 listed as open in
  ``signoff/pending`` (starting utilization 45.3%, and the array band's density and its 563 cells
  of other units), so the check passes.

B0 in two rounds
----------------

Run 028 left 84 data pins over B0's 90 ps at SS, from detours of the route of every data net
that the edit's estimate had missed, and its swaps left 46 drivers over their 85.5 ps aim. B0 is
now made in two rounds (``eco/b0.mk``, commit d1e9b2b). The first round is run 028's, now in the
variant ``base_eco2_b0_1``. The second round is A0's second round (``flow/eco2.tcl``, the held
route, its check and mend) at B0's limit, into ``base_eco2_b0``, which stays B0's final database.
A0's second-round edit and B0's share one Makefile step (commit 96f47b2). Its stamp is the one
that A0's step had computed before, and ``make b0`` at 96f47b2 kept every A0 result.

The first round's edit at 96f47b2 gave run 026's and run 028's figures again: setup +8.38 ps,
hold -0.26 ps after the swaps at B0's limit, and 829 cells added, 710 resized, 224 moved of
84,941 (0.26%), 3,364 nets to route. Its route of 80,772 data nets started at 20:10.

A trial of the second round's edit
----------------------------------

The second round's edit was tried alone on A0's final database, which has many more pins over
85.5 ps than B0's first round leaves: ``flow/eco2.tcl`` with B0's settings
(``LANNER_SWAP_LIMIT=90``, the 5% aim of ``flow/eco.mk``, the final database's own SPEF), 4
threads, in a scratch folder. Nothing of it was routed or kept.

- 1,953 drivers had loads over 85.5 ps, and 1,838 took a stronger cell of their kind that brought
  their loads under it (BUFx4f to BUFx5 or BUFx6f, BUFx2 to BUFx3, SDFHx1 to SDFHx2 and the like).
- 115 had no stronger cell that reaches the aim: the largest drive of their kind (OA21x2 18
  times, OA33x2 10, OA21x2 in SLVT 10, OA211x2 12) or a cell whose name carries no drive
  strength (HB1xp67). Such a driver would need a buffer, which the round does not add.
- The legalization moved 694 cells (0.82% of 84,941) and left 5,370 nets to route.
- Setup went from +8.39 to +8.42 ps and hold stayed at +4.68 ps (A0's SDC, flow's extraction).

So about 6% of the drivers that the second round finds may stay over the aim. On run 028's
figures (46 drivers) that would be about three.

A0's views
----------

``make views-a0 NUM_CORES=4`` at commit 96f47b2 kept every A0 stage and wrote all ten views of
the rebuilt database into ``build/views/a0``. Each Liberty file comes from a session with only
its own corner loaded: the first clock-to-output value of ``out_valid`` is 449.9 ps in the SS
file and 261.9 ps in the FF file.

Open
----

- B0's two rounds have not run to the end, and B0 is not signed off.
- The release run of ``make signoff`` with B0 built and signed off in it.
