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
first ECO round, edit                                    791 added, 19 removed, 331 resized, 122
                                                         moved of 84,169, 2,260 nets (022)
==================================  ===================  ==========================================
