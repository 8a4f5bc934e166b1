004: First complete placement at depth 48
==========================================

This placement used the RTL of commit 85a107c, in which the dequeue is decided a cycle ahead
with a copy per array block, each unit registers its own reset, and the overflow's link and
free-list paths start at registers. Depth 48 is now the RTL default. The netlist has 63,930
cells without buffers and ties (71,574 in all) and 8,801.6 um2 of standard cells. The outline
computed from the previous netlist, 224.640 x 114.480 um of core, was frozen in
``flow/config.mk``; this netlist fills 47.1% of it at synthesis.

Density target
--------------

The first attempt on this RTL diverged in global placement. Outside the array region the
cells filled 52.9% of the free area after scan, against a target density of 0.56::

      390 |   0.2326 |  3.861605e+05 |   +8.21% |  9.98e-06 |
      420 |   0.5549 |  4.344053e+06 | +112.57% |  2.34e-05 |
      530 |   0.5165 |  5.857226e+06 |   +0.61% |  2.42e-04 |

The wire length grew fifteenfold and the overflow stayed near 0.5, so we stopped it and set
``PLACE_DENSITY`` to 0.62. Global placement then converged in about 11.5 minutes.

Pin-zone blockages and the row check
------------------------------------

The second attempt placed and repaired the design, but the legalizer's own check failed::

    [WARNING DPL-0004] Placed in rows check failed (1504).
    [ERROR DPL-0033] detailed placement checks failed.

Every marker was an end cap (``PHY_EDGE_ROW_*``) at the end of a row next to an SRAM, inside
the half-density blockage that the floorplan puts in front of each pin edge. The legalizer
treats a partial blockage as a full one, so it assigns no row to the fixed cells under it. It
would also have kept the hold buffers out of the zone they are meant for. The blockages only
steer global placement, so ``flow/place_repair.tcl`` now removes them before detailed
placement, and the third attempt passed the check with no violation.

Timing
------

Setup repair before legalization (``flow/place_repair.tcl``, 5% of violating endpoints in its
TNS pass) started at -1,057 ps with 2,186 violating endpoints, on
``u_overflow/bucket[3].one_q``, and ended at -28.9 ps. After detailed placement the slow
corner gave, with estimated parasitics, 5% derates and 33 ps of uncertainty:

=========================== =========== ===========
figure                      attempt 3
=========================== =========== ===========
setup WNS                   -40.8 ps
setup TNS                   -257.5 ps
violating endpoints         33
=========================== =========== ===========

================================ ========== ========= ============================================
start unit to end unit           worst (ps) endpoints worst path
================================ ========== ========= ============================================
u_rank to u_flow_state           -40.8      15        operand_ops[1] to bank[3] wmask_in[32]
u_array to u_array               -20.0      4         block[5] deq to block[5] select[6] entry_q[25]
u_insert to u_overflow           -5.9       12        overflow_write_entry[51] to floor_q[23]
u_insert to u_array              -4.0       2         ins_entry[37] to block[3] select[4] entry_q[1]
================================ ========== ========= ============================================

The worst path is the flow's, not the RTL's. repair_design drove the flow-state write mask of
one field (32 mask pins of bank 3, 5 fF each, side by side on the SRAM's edge) through a chain
of 30 BUFx3 of two loads each, about 790 ps of buffers, and setup repair did not undo it. The
array path is the compare and select of block 5 behind its registered dequeue copy.

Run times on 8 threads, peak memory 1.5 GB (global placement):

============================== ========
step                           time
============================== ========
synthesis (Yosys and odb)      4:14
floorplan, SRAMs, taps, grid   4:30
global placement and stitching 12:35
repair_design                  6:08
setup repair and legalization  15:20
============================== ========

The floorplan check of this database then showed that the placer had folded the array, its
head (block 0) and tail (block 5) both at the band's west edge, and spread the egress from
x = 55 um to the east edge, 551 of its cells inside the array band. Run 005 orders the blocks.
Not checked here: hold, which waits for the clock tree, and congestion beyond the placer's
estimate.
