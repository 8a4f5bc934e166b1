017: Timing ECO that routes only what it changed
================================================

Run 008's ECO trial repaired setup and hold on the routed database, gave every net new guides,
and then spent 42 minutes and 27.9 GB in the detailed router's first iteration, which left
8,556 markers. The ECO stage is now three scripts that ``make eco`` runs as
one: ``flow/eco_start.tcl`` opens the routed database, reads the extracted parasitics, records
every cell and every net's pins and starts an incremental global route. ``flow/eco.tcl`` makes
the repair (``repair_design``, then setup and hold repair, as before). ``flow/eco_route.tcl``
legalizes the edits, removes the wires of the nets they touched, ends the incremental global
route and routes those nets. B0 can reuse the first and last with its own edits in between.

We ran the stage of commit 7f4d2a9 on a copy of run 008's routed database (``6_final.odb`` and its
SDC, from older RTL) with sign-off's extracted SPEF of run 008 (SS for the slow corner, FF for
the fast one), at 4 threads, in a build folder of its own. The detailed route did not finish:
see below.

What changed
------------

- Cells that existed before the repair and kept their outline are locked while the detailed
  placer runs, and placed again after it. A swap between threshold-voltage flavours keeps the
  outline and every shape on metal and cut layers (the R, L and SL views of all 212 cells that
  have them differ only in implant obstructions), so such a cell stays and keeps its wires.
- Wires are removed only from nets that gained or lost a pin, or that connect a new cell, a
  cell with a new outline or a moved cell.
- Global routing is incremental (``global_route -start_incremental`` before the repair,
  ``-end_incremental`` after the wires are removed). Every other net keeps its wire and guide.
- If the detailed router stops with DRT-1231 on a net that kept its wire, that net loses its
  wire too and the router starts again, at most ``LANNER_ECO_ROUTE_RESTARTS`` times.
- The log gives one line per count::

      eco: cells added 403
      eco: cells removed 2
      eco: cells resized 181 (92 kept their footprint)
      eco: cells moved 59 of 91411 placed (0.06%)
      eco: nets rerouted 1053

A first start counted none of the 93 threshold-voltage swaps as keeping its footprint, because
it compared the implant obstructions too, and so removed the wires of 1,300 nets. It was
stopped in pin access and the comparison fixed.

Repair
------

The repair was the trial's, from the same slack as sign-off's (setup -355.52 ps, TNS
-3,303 ps, hold -74.02 ps)::

    [INFO RSZ-0038] Inserted 175 buffers in 222 nets.
    [INFO RSZ-0051] Resized 110 instances: 17 up, 0 up match, 0 down, 93 VT
    repair_timing -setup: WNS -71.04 ps -> +10.07 ps
    [INFO RSZ-0032] Inserted 24 hold buffers.   (hold WNS -77.67 ps -> +10.02 ps)

These slacks take the placement estimate on the changed nets and the extracted values on the
rest. It took about five minutes.

=========================================== =================== ======================
                                            trial (run 008)     this run
=========================================== =================== ======================
cells added                                 401 (net)           403, and 2 removed
cells resized                               not counted         181, 92 of them VT swaps
cells movable in legalization               584                 492
existing cells moved                        not counted         59 of 91,411 (0.06%)
nets without wires                          1,300               1,053
nets given new guides                       every net           851 (19,900 um)
guides read by the detailed router          936,929             937,795
pin access                                  13:19               10:30
first iteration at 10%                      4:26, 13.7 GB       4:43, 14.2 GB
first iteration, end                        42:35, 8,556        stopped at 16.3 GB
                                            markers, 27.9 GB
=========================================== =================== ======================

Detailed routing
----------------

The detailed route did not get past its first iteration in any start. Its cost there does not
depend on how many nets are routed. The router builds a worker for every tile of the die in the
first iteration, whether the tile holds a net to route or not, and skips tiles without markers
only from the second iteration on. Memory rose by 0.2 to 1.3 GB every 20 s after the first 10%,
and in the trial it reached 27.9 GB. We stopped this run at 16.3 GB, about 6 minutes in.

Two variants outside the flow gave the same picture:

============================================ ======== ============ ============ ================
variant                                      guides   track        first 10%    end
                                                      assignment
============================================ ======== ============ ============ ================
this run                                     937,795  738,832      4:43,        stopped at
                                                      wires, 31 s  14.2 GB      16.3 GB
untouched nets' guides cleared before the    24,091   16,873       4:00,        stopped at
detailed route                                        wires, 5 s   13.7 GB      18.8 GB
the same, with ``MALLOC_ARENA_MAX=2`` and    24,091   (same)       5:26,        killed by the
``MALLOC_MMAP_THRESHOLD_=65536``                                   13.6 GB      kernel at 17.2 GB
============================================ ======== ============ ============ ================

Clearing the guides cut track assignment by a factor of 40 but left the first iteration as it
was, so it is not in the flow, where every guide stays. The allocator settings changed nothing
either, so the memory is live data and not freed memory held by the allocator. In the last
variant the machine as a whole ran out of memory, and the kernel's OOM killer stopped our
process before our own limit did. Its pin access took 29:17 against 9:18, under the allocator
settings and the shared load. On this die the first iteration needs more memory than the 18 GB
this trial was allowed at 4 threads.

What was not run
----------------

No detailed route of the ECO finished, so there are no markers per iteration, no routed
database, no slack from the stage's own extraction after routing and no sign-off of the ECO.
The DRT-1231 restart and the stage's last steps (fill, extraction, writing the database) were
not reached. The slacks above are the repair's own. The global router's congestion report
after the increment counts only the 851 rerouted nets (1.24% of the resources, 57 overflow)
and ends with GRT-0115, which the stage allows, because those guides only steer nets without
wires.

Next
----

- Route the ECO where the first iteration's memory (about 28 GB at 4 threads on this die) is
  free, and record the markers per iteration and the slack after extraction. The edits now
  touch 1,053 nets and move 59 existing cells, so the iterations after the first should be
  short.
- B0 moves at most 2% of placed instances, and the stage's count (0.06% here) is the figure to
  hold it to. B0 runs ``flow/eco_start.tcl``, its own edits and ``flow/eco_route.tcl``.
