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
