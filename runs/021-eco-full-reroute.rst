021: Timing ECO on run 016, every data net routed again
=======================================================

Run 016's final database missed setup by 9.1 ps on 4 endpoints and the data transition limit on
652 pins at SS. The timing ECO repaired both on sign-off's extraction, but its detailed route,
which kept every untouched wire and routed only the 498 changed nets, never finished (run 016's
record): the router's first three iterations work in an incremental mode that leaves every
routed net alone, so the new nets were squeezed between wires that could not move, and the
markers stood at 3,182 to 7,137. Twice it stopped on DRT-1231 at the scan-enable pin of an
untouched flop beside a new buffer.

What changed
------------

- The ECO runs in two steps. ``make eco-edit`` opens the routed database, reads sign-off's SPEF,
  repairs, legalizes, gives the changed nets new guides and writes ``6_0_edited.odb``.
  ``make eco`` routes from that database, fills, extracts and writes the final database. A new
  route no longer repeats the repair.
- In the route step every data net loses its wire and keeps its guide. The guides of the
  untouched nets are those of run 016's global route, under which the flow's own detailed route
  converged, and the changed nets have the incremental global route's. The 939 clock nets keep
  their wires, so the tree is routed as it was signed off in run 016. ``LANNER_ECO_REROUTE =
  changed`` restores the old behaviour.
- The SPEF comes from ``make eco-parasitics``, which runs ``signoff run ... --only parasitics``
  on the routed database (3 min), so ``make eco`` rebuilds the ECO from committed files alone.
- A0's final database is now the ECO's (``base_eco``): ``make signoff``, the own checks, A0's
  views and B0 start from it, and the sign-off configuration names it by default.

Stage stamps
------------

A ``make final`` from a second checkout of the same commit found the synthesis stamp changed and
deleted every stage's results after synthesis in run 016's build folder. The stamp hashed the
synthesis settings as ORFS prints them, and those hold the checkout's path. The settings are
now hashed with the checkout's and the build folder's paths taken out, and a copy of the
checkout in another folder was seen to keep every stage. Run 016's final database, SDC and SPEF
were restored from the ECO's exact copies of them, and its GDS and netlist from A0's views of
run 016. The logs and reports of run 016's stages went with the results, and the figures of
its record are what remains of them.

Repair
------

The repair is the same as in run 016's last attempt, on the same SPEF::

    eco: before the edits     worst slack max -9.06, min 3.57, tns max -19.66
    [INFO RSZ-0034] Found 139 slew violations.   (196 buffers in 139 nets, 47 resized)
    repair_timing -setup:     -9.06 -> +11.11 ps (4 buffers, 12 resized, 3 pin swaps)
    repair_timing -hold:      2 endpoints, 2 hold buffers, +5.42 ps
    eco: cells added 202, removed 0, resized 58 (10 kept their footprint)
    eco: cells moved 18 of 84169 placed (0.02%)
    eco: signal nets to route 79153 (all)

Detailed route
--------------

12 threads, commit 62cc31f.

=================================== ============================== ==============================
                                    run 016, flow's own route      this ECO
=================================== ============================== ==============================
markers by iteration                34,099, 8,899, 7,911, 1,012,   35,184, 6,700, 4,752, 759,
                                    403, 249 ... 22 (10th) ... 0   337, 248, 125, 122, 67, 62,
                                                                   62, 11, 11, 0
iterations                          17                             14
time, peak memory                   1 h 42 min, 32.2 GB            2 h 22 min, 30.4 GB
wire, vias                          583.8 mm, 919,308              582.4 mm, 895,317
=================================== ============================== ==============================

The first three iterations took 18 to 27 minutes each, and a continuous-integration run shared
the machine during the first. Run 016's times by iteration went with its logs. Since the clock
nets keep their wires, the router treats the design as partly routed and runs its first three
iterations in its incremental mode, which skips nets that have wires. The route converged with
no restart, so the DRT-1231 handling was not exercised.

Sign-off of the first round
---------------------------

The flow's own extraction after the route gave setup +1.35 ps, hold +6.07 ps and no negative
TNS. The whole sign-off run on it (``signoff run signoff/lanner_pifo.toml -j 14 --record``,
16 min) gave::

    SIGNOFF FAIL lanner_pifo (not signed off): 23 passed; failed: routing, drc, lvs, slack;
        open: electrical
    fail rules/Min_Area/M2: 21185 ...        fail rules/Corner_Spacing/M3: 5261 ...
    fail rule/V1.M2.EN.2: 17435 of 'enclosure of V1 by M2 on one side : 5nm' ...
    fail gds/wires: 4 wires, vias or pins of the database are missing from the GDS
    note: no wire has a patch: extract_parasitics drops them, so write the database and the
        DEF before it
    slack: nothing fails under the pending row lanner_pifo:slack: remove the row
    slew/func/SS: 138 pins over; worst u_array/block[0].u_block/_3783_/A1 0.4072 ns

The route step extracted the new wiring before it wrote the database, and the extraction drops
the router's patches for minimum area. The router's count of zero held for the wiring in its
own session, not for the database that was written. The step now writes the database first.
The four shapes missing from the GDS were not traced. Setup (+1.4 ps) and hold (+6.6 ps) passed
at sign-off, and every check that passed on run 016 passed again apart from routing, DRC and
LVS. ``runs/signoff.csv`` holds this run's figures.

Slew
----

Of the 138 pins over 120 ps at SS, 38 are on two constant nets in array block 0. A tie-low
cell drives an inverter with 31 loads (407 ps at SS), and another drives a tree of 12 fanout
buffers (155 to 169 ps at their inputs). Block 0 takes the array's constant shift inputs, and
synthesis keeps the constants across the block's boundary as such trees. Neither the flow's
repair nor the ECO's mended them, so they were in run 016 too (its worst pin, 399.6 ps, was
one of them). The other 100 pins lie between 120 and 208 ps, most under 130 ps, on nets that
the repair had brought to exactly 120 ps before the route.

Three changes follow, all in the ECO's scripts:

- ``flow/eco_constants.tcl`` gives each load of a tie cell's buffer or inverter tree a tie cell
  of its own and removes the tree (19 cells removed, 168 tie cells added on this database).
- ``repair_design`` aims 10% under the limit (``LANNER_ECO_SLEW_MARGIN``).
- ``flow/eco_swap.tcl`` runs after the route on the flow's extraction and swaps the driver of
  every pin over 95% of the limit to a faster threshold-voltage flavour, which keeps every wire.
  Tried on this database with sign-off's SPEF, it swapped 163 drivers and left 40 pins over
  120 ps at SS (the two constant nets and one overflow net at 148 ps), with setup at +6.45 ps.

Attempts to mend the database
-----------------------------

Two attempts to restore the patches on this database without a full route both failed, and
neither is in the flow:

- A detailed route of the whole database with every wire kept stopped after 3 minutes with
  DRT-1231 at the scan-enable pin of ``u_array/block[0].u_block/select[5].entry_q[8]``. With
  every net already routed, the router works in its incremental mode, where the same fault hit
  twice in run 016's ECO.
- A second ECO round on it, with the three changes above and the scan-enable nets routed again
  (2,063 nets), counted 1,749,012 markers at 60% of its first iteration and was stopped. Routing
  in the incremental mode around wires that lack their patches is not a way to mend them.

The edit step with all changes
------------------------------

``make eco-edit`` at the current scripts on run 016's database (4 min) gave::

    eco: constant trees removed 19 cells, tie cells added 168
    eco: before the repair    worst slack max -9.06, min 3.57, tns max -19.66
    [INFO RSZ-0034] Found 582 slew violations.   (614 buffers in 385 nets, 319 resized)
    repair_timing -setup:     -40.12 -> +10.76 ps (4 buffers, 14 resized, 3 pin swaps)
    repair_timing -hold:      5 hold buffers, +5.42 ps
    eco: cells added 791, removed 19, resized 331 (11 kept their footprint)
    eco: cells moved 122 of 84169 placed (0.14%)
    eco: nets rerouted 2260

Its database is kept in the build folder.

The route with all changes
--------------------------

``make eco`` then ran the route step on that database with every signal net routed again, the
clock nets too (``LANNER_ECO_REROUTE = all``, 80,644 nets, 12 threads). B0 keeps the clock
wires (``data``). The route was stopped before it finished:

========================== ========= ===== ===== ===== ===== ===== =====
iteration                  0         1     2     3     4     5     6
========================== ========= ===== ===== ===== ===== ===== =====
markers                    34,247    9,016 8,017 1,131 395   181   72
minutes                    16        21    17    13    7     5     5
========================== ========= ===== ===== ===== ===== ===== =====

Run 016's own route had 34,099, 8,899, 7,911, 1,012, 403 and 249 markers in its first six
iterations, and this route kept that pace, ahead of run 021's (125 markers after the seventh).
Memory stayed under 27 GB.

What was not run
----------------

The swap and final steps of the ECO with these changes have not run, and its route did not
finish, so A0 has no signed-off database yet. A full route of the data nets took 2 h 22 min in
the first round. The views, B0 and
its sign-off were not built on an ECO database. ``flow/eco_swap.tcl`` has run once, on a copy of
this run's database outside the flow, and B0's use of it (at 90 ps) has not run.
