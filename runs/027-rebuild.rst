027: A0 rebuilt from the committed files into an empty build folder
=====================================================================

The build folder of runs 016 to 026 was lost with the machine that held it. ``make eco2``
(commit 60b2fcb, 12 threads, the Makefile's ``NUM_CORES``) rebuilt A0 from the committed files
into an empty folder under ``/var/cache``, linked as ``build/``. The B0 commit that followed
(14a256e) changes no file that A0's stamps cover, so the folder serves later checkouts too:
each stage is kept while the content of its inputs is unchanged.

Stages and figures
------------------

Each figure below equals the one that the named run recorded, so the flow repeats exactly at
12 threads on this machine. The CI dry run at 60b2fcb, in a clone of its own, wrote the same
global-placement database (the flow's ``sha1sum`` column, ``eac87aba893a2ddf39c6``).

==================================  ===================  ==========================================
stage                               time                 figures (equal to run)
==================================  ===================  ==========================================
synthesis to global placement       about 16 min         placed database as CI's
detailed placement and repair       6 min
clock tree                          5.8 min
global route                        10.5 min             722,436 um of wire, overflow 0 (016)
detailed route                      1 h 24 min           markers by iteration 34,099, 8,899, 7,911,
                                                         1,012, 403, 249, 173, 105, 66 ... 0 (016)
final report                        5.7 min              setup -9.06 ps, TNS -19.66 ps (016)
sign-off's extraction, first edit   about 5 min          791 added, 19 removed, 331 resized, 122
                                                         moved of 84,169, 2,260 nets (022)
first round, route of every net     1 h 48 min           markers 34,247, 9,016, 8,017, 1,131, 395,
                                                         ... 9, 9, 0 in 17 iterations; setup
                                                         -40.36 ps, hold +4.68 ps, TNS -170.61 ps
                                                         on the flow's extraction (022)
first round, swaps                  2 min                setup +8.30 ps, hold +4.68 ps (022)
second round, edit to final         18 min               the same 11 nets routed among held wires;
                                                         the check found the same two corner-spacing
                                                         faults on ``u_overflow/_22810_`` (M5 at
                                                         115.272, 85.429; M3 at 115.974, 94.937),
                                                         the mend routed that net with 11 keep-outs
                                                         and its check found none; setup +8.39 ps,
                                                         hold +4.68 ps (024)
==================================  ===================  ==========================================

``make eco2`` started at 01:52 and ended at 06:18, 4 h 26 min from an empty folder to A0's final
database and GDS. The sha256 of ``6_final.odb`` begins 2893b275726095ae.

Sign-off of the rebuilt database
--------------------------------

``signoff run signoff/lanner_pifo.toml -j 12 --record`` (commit fc0a3da), 13 minutes::

    PASS  slack        36 of 36 items passed, 204 s
    PASS  electrical   13 of 13 items passed, 201 s
    PASS  clocks       10 of 10 items passed, 406 s
    PASS  ir           2 of 2 items passed, 597 s
    PASS  routing      6 of 6 items passed, 578 s
    PASS  drc          3 of 3 items passed, 589 s
    PASS  lvs          7 of 7 items passed, 324 s
    SIGNOFF PASS lanner_pifo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its 20 recorded figures left ``runs/signoff.csv`` unchanged: setup +8.394 ps, hold +4.684 ps,
101.35 mW (an estimate), 10,468 um2 of cells, 585,110 um of wire. The worst data transition is
116.1 ps at SS, the clock's 55.1 ps at TT, port skew 28.2 ps at SS, and static IR drop 2.68% on
VDD and 2.09% on VSS (estimates), each as in run 024.

Own checks on the rebuilt database
----------------------------------

``make check-scan check-xcheck check-layout check-floorplan-final``, one after another:

- ``SCAN PASS chains=8 lengths=952,953,952,953,952,953,952,953 flops=7620``
- ``XCHECK PASS accepted=2176 departed=1520``
- ``flow/check_layout.tcl``: 2 faults, the clock aims listed in ``signoff/pending`` (insertion
  389.5 ps at most, mean 332.8 ps, against 300 ps; skew 90.9 ps against 30 ps); SLVT 23.5%,
  hold buffers 2.84% of the cell area, 80,353 cells of 10,467.6 um2
- ``flow/check_floorplan.tcl`` on the final database: 3 faults, all 3 listed as open

Each equals run 024's. A0's final database stands again as signed off, now on this machine.
