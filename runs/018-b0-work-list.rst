018: B0 work list on run 008's final database
==============================================

B0 tightens two figures: hold uncertainty from 5 to 10 ps, and the data transition limit from
120 to 90 ps. Before writing the B0 script we measured what those figures add on the best routed
database there is, run 008's (RTL 85a107c, flow 1d87035), and where that work lies.

``eco/b0_work_list.tcl`` ran in OpenROAD through the flow's ``run`` target at 4 threads (1.7 GB,
about a minute a corner) on the database that run 008's whole sign-off run exported, with that
run's extracted SPEF for each corner. ``make b0-work-list``, pointed at that sign-off folder and
run 008's floorplan log (``B0_WORK_SIGNOFF``, ``B0_WORK_LOG``), repeats the functional-mode runs
at both corners and gave the same figures. The constraints were A0's (``constraints/func.sdc`` and
``shift.sdc``) sourced unchanged, followed by ``set_clock_uncertainty -hold 10`` and
``set_max_transition 90 [current_design]``. The band edges are the ones that run 008's floorplan
logged (FLW-0705): west to x = 46.656 um, middle to 139.536 um, array to 220.752 um, egress
beyond. Each run wrote the endpoints, pins and free room as tables, summed by unit, band and
10 um bin.

With A0's own constraints the script gave sign-off's figures exactly, so it reads the same
timing that sign-off does::

    setup SS -355.52 ps   hold SS -37.21 ps   hold FF -74.02 ps (48 endpoints)
    pins over the transition limit: 959 at SS, 166 at FF

The kit's sequential Liberty leaves every register behind a clock gate untimed in shift mode
(the ICG's clock arc is conditional on its enables, and shift mode holds ``scan_en`` high).
Shift mode was therefore timed with the run-time copy of that Liberty which sign-off wrote for
run 008, whose clock arc has no condition. With it, A0's shift hold at FF read sign-off's
-74.02 ps, and functional mode gave the same endpoints as with the kit's files.

Hold
----

At FF with 10 ps of hold uncertainty, 96 endpoints have negative slack, in both modes (the same
96). That is every endpoint with less than 5 ps of slack beyond A0's margin: 48 already miss
in A0, and 48 lie between 0 and 5 ps there. Another 110 endpoints are within 5 ps of B0's bound
(59 in the west band, 51 in the middle band). At SS, 5 endpoints miss (worst -42.21 ps), all of
them among the 96.

============== ===== ====== ====== ===== ====================================
unit           west  middle array  total pins
============== ===== ====== ====== ===== ====================================
u_overflow     20    58     0      78    68 scan inputs (SI), 10 data inputs
u_ingress      9     0      0      9     7 SI, 2 D
u_rank         8     0      0      8     8 SI
u_egress       0     1      0      1     1 D
all            37    59     0      96    worst -79.02 ps, 1,048 ps in all
============== ===== ====== ====== ===== ====================================

The array band has no hold work at these figures. Its closest endpoints sit 5 to 10 ps above
B0's bound (38 of them) and 1,058 more between 10 and 15 ps, because A0's hold repair left 15 ps
of margin after the tree. The work lies where A0's misses already are: the scan paths of the
overflow unit in the strip between the bank rows, the overflow logic that spread into the west
band, and the rank and ingress registers near the west pins.

Transitions
-----------

At SS, 8,857 data pins lie between 90 and 120 ps, on 1,421 nets. A0's own misses over 120 ps
stay as they were (848 data pins, 679 of them in the middle band). Beside these, 36 clock pins
between 91 and 119 ps become misses: 22 register clock pins behind the overflow link-group gates
and 14 clock-buffer inputs. A0's SDC gives clock pins a 90 ps limit with ``-clock_path``, but
every clock pin in A0's report carries the 120 ps design limit, so those 36 pass in A0. B0's
design-wide 90 ps catches them, and B0 may not change the clock tree.

=============== ======= ======= ======= ======= =======
unit            west    middle  array   egress  total
=============== ======= ======= ======= ======= =======
u_overflow                                      3,917
u_array                                         2,636
u_rank                                          628
u_config                                        580
u_insert                                        480
u_flow_state                                    235
u_egress                                        186
top level                                       174
u_ingress                                       21
all             997     5,137   2,713   10      8,857
=============== ======= ======= ======= ======= =======

In the array band, the pins per 10 um column from x = 140 um eastward are 612, 574, 157, 303,
237, 527, 284 and 5. No net has more than 21 of these pins, and 1,369 of the 1,421 have 12 or
fewer, so the repair is mostly one buffer or a larger driver per net.

Free room
---------

In a routed database every empty site holds a decap or fill cell, so their area is the free
area. A slot is a run of at least five empty sites in a row, the width of a BUFx2.

======== ============ ============ ============== ===========
band     cells (um2)  free (um2)   free sites     BUFx2 slots
======== ============ ============ ============== ===========
west     1,746.1      1,817.2      51.0%          21,706
middle   5,182.2      2,482.4      32.4%          25,198
array    4,164.3      5,115.1      55.1%          63,232
egress   81.1         595.4        88.0%          7,839
======== ============ ============ ============== ===========

The array's cells fill x = 140 to 205 um, at 56 to 61% of the sites in each column from 150 to
200 um (43% at 140 um). East of 200 um the band is sparse, with 24% and 1% of the sites in cells
in its last two columns (1,995 um2 free), beside the head block. The middle band is the dense one, at 63 to 75% in every column from 40 to 120 um.

The bins that hold the 96 hold endpoints have 19 to 373 BUFx2 slots each, except one in the
overflow strip (x 40 to 50 um, y 70 to 80 um) with three endpoints, 2.3 um2 free and no slot.

Plan
----

- Hold buffers go on the scan-chain and data nets right ahead of the 96 endpoints, in the middle
  band's strip and the west band, not in the array band. A BUFx2 adds about 13 ps at FF (13.85
  ps on an array hold buffer here). One buffer per 13 ps of each endpoint's deficit gives 141
  buffers (10 um2), and 267 (19 um2) with 5 ps of repair margin on top. Repair shares buffers
  on common nets, so these are upper bounds. They fit the middle band's free room many times
  over. In the full bin of the overflow strip the buffer goes at the launching end of the net.
- The array band's free room goes to transition repair (2,713 pins on its nets), and its empty
  east columns take buffers for the nets that cross to the head block and the egress.
- The transition repair is the larger part of B0: about 1,400 nets. Every resized cell that the
  legalizer moves counts against the 2% budget, which is 1,728 of run 008's 86,437 placed cells
  (run 008's ECO trial moved 584 cells for its 401 new ones). B0 should therefore buffer where a
  larger driver would not fit in place, and count moved cells before routing.
- The 36 clock pins over 90 ps must be answered in A0, since B0 keeps the clock tree.
- Setup at SS (-355.5 ps) is A0's own miss and does not change with B0's figures.

What was not run
----------------

No ECO ran, and nothing was changed in any database. TT was not timed (the B0 figures bind at
SS and FF). These figures are of run 008's database and RTL. A0's next database (run 013's flow,
the RTL with rank classes) will move them, and the list should be measured again on it before
B0 runs. The SRAMs' timing rests on their typical-only Liberty, derated by 10%, so the figures on
SRAM pins are estimates (none of the 96 hold endpoints is an SRAM pin).

On run 016's database
---------------------

The same measurement (``make b0-work-list B0_WORK_SIGNOFF=...`` on the layout and SPEF of run
016's whole sign-off run, B0's SDC, 2 threads, 2 min) on the current RTL and flow:

================================================ ===================== =====================
Item                                             run 008               run 016
================================================ ===================== =====================
FF hold endpoints below 0 ps (10 ps uncertainty) 96, worst -79.0 ps    1, worst -1.4 ps
FF hold endpoints from 0 to 5 ps                 not counted           2
SS data pins from 90 to 120 ps                   8,857 on 1,421 nets   12,610 on 1,813 nets
... in the array / middle / west / egress        2,713 / 5,137 / 997   6,474 / 5,005 / 1,042
                                                 / 10                  / 89
SS data pins over 120 ps (A0's own misses)       959                   651
clock pins over 90 ps at SS                      36                    0
free area in the array band (BUFx2 slots)        5,115 um2             3,825.7 um2 (44,815)
================================================ ===================== =====================

With the current tree and hold repair, B0's hold work is a few endpoints. Its work is the data
transition: about 1,800 nets to buffer or resize, half of their pins in the array band. The
move budget (2% of A0's placed cells, about 1,600) therefore favours resizing in place and new
buffers over moving cells.
