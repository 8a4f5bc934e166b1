016: Overflow banks in facing pairs and a lighter strip between the rows
========================================================================

Runs 008 and 013 spent most of detailed routing in the strip between the two rows of overflow
banks, and every setup, slew and clock-slew miss of run 008's sign-off lay there. This run
first measured what fills the strip, then compared two floorplans against run 013 at global
placement and global route, and took the better one through the flow (commit 01a7bd3, 12
threads, build of its own).

What fills the strip
--------------------

Run 013's clock-tree database, cells whose centre lies in x 60 to 100 um and y 60 to 80 um,
where detailed routing left its last markers:

=================================== ========
Cells                               Count
=================================== ========
overflow logic (link-table muxes)     2,667
overflow repair and tree buffers        894
overflow link-table flops               282
clock buffers                            48
other                                   169
total (524.3 of 800 um2, 65.5%)       4,060
=================================== ========

The 4,060 cells have 24,894 pins, 31 a square micron. The chunk link table
(``link_group[].link[].link_q[]``, 896 flops, 128 chunks of 7 bits) spans x 20 to 122 um and
y 58 to 83 um, with its read multiplexers between. The bucket registers stand in the north
channels (y 82 to 116 um), and the egress's read-reply entries along y 35 to 60 um.

Floorplans compared
-------------------

Both variants hold the strip (the middle band's width, between the rows and their halos) to
75% of the placement density with a partial blockage. Variant b also mirrors the banks into
facing pairs in each row (MY, R0, MY, R0), so two banks share one pin channel and the middle
two stand back to back. Global placement ran at 5 threads, then a plain global route of the
placed database (``global_route -allow_congestion``, the flow's layer adjustments with M4 to M7
at 10%). The usage map (``flow/guide_usage.py``) divides the guides' length in each 10 um bin
by the tracks left after the adjustments. Guides are wider than wires, so the figure is for
comparison only; no run had global-route overflow.

=============================== ============ ============ ============
                                run 013      a: blockage  b: blockage
                                                          and pairs
=============================== ============ ============ ============
strip density, 10 um bins       48 to 58%    30 to 44%    38 to 45%
HPWL at global placement        326.2 mm     353.6 mm     339.5 mm
global-route wire length        569.3 mm     617.3 mm     597.3 mm
M2 usage in the strip, mean/max 122 / 154%   104 / 146%   99 / 123%
M3 usage in the strip, mean/max 72 / 111%    61 / 111%    53 / 76%
M4 usage in the strip, mean/max 54 / 95%     47 / 85%     41 / 62%
M6 usage in the strip, mean/max 32 / 75%     27 / 73%     12 / 51%
M2 bins over 100%, whole die    65           47           50
=============================== ============ ============ ============

Variant b relieves the strip on every layer for half the extra wire of variant a. Its worst
M2 bins moved into the north-west pin channel (171% and 154% at x 60 to 80 um, y 80 to 90 um),
in front of the first bank's pins. The flow takes variant b, together with run 014's clock
settings (M4 to M7 held back by 10% in global routing, clock-tree buffers at most 30 um
apart).

Through the tree and global routing
-----------------------------------

================================= ===================== =====================
                                  run 013               run 016
================================= ===================== =====================
placed setup WNS                  -10.0 ps              -1.9 ps
after the tree: setup / hold      -0.5 / +13.9 ps       -11.0 / +14.4 ps
utilization / SLVT / hold buffers 53.1 / 23.1 / 2.80%   53.3 / 23.2 / 2.70%
insertion max, skew (tree)        396.8 ps, 99.5 ps     410.6 ps, 100.2 ps
global route: wire, overflow      755.9 mm, 0           722.4 mm, 0
global route stage                67 min                13 min
slew repair at global routing     665 nets, 1,705 bufs  281 nets, 595 bufs
end of the stage's repair         -10.3 / -86.7 ps      -8.2 / +3.1 ps
after the stage's reroute (setup) -126.3 ps             -9.0 ps
insertion max, skew (global)      592.6 ps, 247.1 ps    424.1 ps, 98.7 ps
hold buffers (global)             4.79%                 2.86%
second repair round               -6.2 / +4.0 ps        +1.8 / +3.1 ps
================================= ===================== =====================

Clock figures are from ``flow/check_layout.tcl`` at SS, with placement parasitics after the tree
and global-route parasitics after global routing. The tree no longer grows at global routing,
and the reroute that ends the global-route stage no longer costs the setup it had just won.
The largest insertion is at the SRAMs (407.1 ps mean), whose clock pins hang on buffers of
their own beside the banks. Among the flops the spread is 76.9 ps.

The tree's own insertion and skew still miss the plan's 300 ps and 30 ps. A tree of SLVT
buffers (BUFx12_ASAP7_75t_SL, the rest as run 016) was built from run 016's placed database in
a study of its own: 353.9 ps at most and 304.2 ps mean, with 81.6 ps of skew (63.4 ps among the
flops), setup -14.8 ps after the tree. It is not in the flow.

Detailed routing and sign-off
-----------------------------

Detailed routing ended with no marker after 17 iterations in 1 h 42 min at 12 threads (32.2 GB
at most), against 3 h 36 min and 32 iterations in run 008. From the fifth iteration on, every
marker lay in one 20 um square, x 60 to 80 um and y 80 to 100 um, the pin channel that the
usage map had marked:

========== ======== ======== ======== ======== ======== ======== ====== ======
iteration  0        1        2        3        4        5        10     16
========== ======== ======== ======== ======== ======== ======== ====== ======
run 013    41,202   13,076   12,645   3,599    2,657    1,963    (stopped)
run 016    34,099   8,899    7,911    1,012    403      249      22     0
========== ======== ======== ======== ======== ======== ======== ====== ======

The routed wire is 583.8 mm with 919,308 vias (run 008: 615.2 mm, 1,017,329). The final
report gives -9.06 ps of setup (TNS -19.66 ps) and no hold violation.

The whole sign-off run (``signoff run signoff/lanner_pifo.toml -j 14 --record``, 14 min):

.. code-block:: text

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 652 pins over; worst u_array/block[0].u_block/_3783_/A1 0.3996 ns (at most 0.12)
            fail slew/func/TT: 39 pins over; ...
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.009065 ns (at least 0), u_overflow/queue_list_q[0][3]$_DFF_P_/QN
                 to u_overflow/bank[4].u_sram/u_macro/waddr_in[5]; 4 of 16514 endpoints miss
    FAIL  clocks       10 of 11 items passed
            fail pending/*: nothing fails under the pending row lanner_pifo:clocks: remove the row
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row lanner_pifo:ir: remove the row
    SIGNOFF FAIL lanner_pifo (not signed off): 24 passed; failed: ir, clocks; open: slack, electrical

=========================== ============================== ==============================
check                       run 008 (RTL 85a107c)          run 016
=========================== ============================== ==============================
setup at SS                 -355.6 ps, 131 endpoints       -9.1 ps, 4 endpoints
hold at FF                  -74.0 ps, 48 endpoints         +3.6 ps
data slew over 120 ps (SS)  959 pins, worst 516.8 ps       652 pins, worst 399.6 ps
clock slew at TT (60 ps)    327.4 ps on 202 pins           55.6 ps, none over
port skew at SS             passed                         28.1 ps (at most 55.6 ps)
IR drop VDD / VSS (3%)      8.46% / 8.24%                  2.67% / 2.09%
DRC, LVS, routing           pass                           pass
power at TT (estimate)      102.77 mW                      101.34 mW
=========================== ============================== ==============================

IR drop and the clock now pass, so their pending rows are gone. The IR figure and the power
rest on the SRAM's typical-only Liberty and the locked 2 mW per bank, and are estimates. The
own checks on the final database: scan shift through all eight chains (952 and 953 flops),
the four-state check, ``flow/check_layout.tcl`` (53.6% utilization, 23.7% SLVT, hold buffers
2.86%, insertion 389.8 ps at most and skew 90.3 ps at SS with the flow's SPEF, both against
the plan's aims) and the floorplan check (only the listed items open). The floorplan check's
routing-layer test stopped on this OpenROAD, whose wires have no shape list in Tcl, and now
reads the routes from the DEF beside the database. It was seen to fail on a copy of the DEF
with one net moved to M8 and on a missing DEF.

The remaining setup and slew misses are left to the timing ECO on this database.

Timing ECO on the final database
--------------------------------

``make eco`` ran on run 016's final database with sign-off's SPEF at SS and FF
(``LANNER_ECO_SPEF_SLOW``, ``LANNER_ECO_SPEF_FAST``), 12 threads. Its first attempt stopped in
timing repair with GRT-0703: buffer removal moved loads onto nets whose old routes the
incremental global router then could not find. The stage now repairs without buffer removal and
gate cloning, and holds hold to 5 ps over the SDC's own 5 ps of uncertainty.

.. code-block:: text

    eco: before the edits     worst slack max -9.06, min 3.57, tns max -19.66
    [INFO RSZ-0034] Found 139 slew violations.   (196 buffers in 139 nets, 47 resized)
    repair_timing -setup:     -9.06 -> +11.11 ps (4 buffers, 12 resized, 3 pin swaps)
    repair_timing -hold:      2 endpoints, 2 hold buffers, +5.42 ps
    eco: cells added 202, removed 0, resized 58 (10 kept their footprint)
    eco: cells moved 18 of 84169 placed (0.02%)
    eco: nets rerouted 498

The stage's slack before the edits equals sign-off's (-9.065 ps and +3.566 ps), so it reads the
same parasitics. Its detailed route did not finish:

============ ================================== ===========================================
attempt      markers by iteration               end
============ ================================== ===========================================
1            3,182                              DRT-1231 on the SE pin of
                                                ``u_overflow/bucket[12].size_q[2]``
2            6,372, 3,972                       DRT-1231 on the SE pin of
                                                ``u_overflow/bucket[9].single_q``
3            7,137, 4,736, 4,584, ...           stopped unfinished
============ ================================== ===========================================

Each restart destroys the wire of the net named by DRT-1231 (both were scan-enable branches
of flops the ECO did not touch) and routes again. Every first iteration takes 11 to 14 minutes
and 28 to 32 GB at 12 threads, since the router visits every tile of the die. The markers are
many because the incremental global route places the 498 new guides without counting the
existing wires, so they cross regions that are already full. The next attempt should give the
changed nets' guides the existing usage (a global route of all nets with the untouched nets'
guides kept), or route only the changed nets' guide regions, before the ECO closes setup and
slew on this database.
