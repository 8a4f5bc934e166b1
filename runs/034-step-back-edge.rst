Run 034: the step back's last-bucket edge, and A0 laid out again
===================================================================

The overflow calendar's step back set ``last_min_q`` and ``last_edge`` to the new base. After a
step back by k buckets the last bucket is the old bucket at offset 15 - k, whose range starts
15 buckets above the new base, so a later pointer move into it re-anchored base 15 buckets below
its entries, and a spill of the same rank then mapped 15 buckets away from the rest of its flow.
``make eco NUM_CORES=12`` ran into an empty build folder three times on the way to the sources
that A0 is now laid out from.

RTL and tests
-------------

Commit a6f4464 set both registers to the new last bucket's lower edge in the step-back cycle,
added up from each stage-B entry beside the list choice. Commit 00d5878 sets them a cycle later
from ``base_q + (15 << shift_q)``, and reads the last bucket's occupancy in that cycle, once the
entries filed in the step back show as queued writes. Each test fails on the RTL before it:

=============================================== ======================================================
test                                            failure on the old RTL
=============================================== ======================================================
``step_back_last`` (top level, 7 phases)        f4eaabe: "flow order: flow 1 sent its packet 58,
                                                expected packet 57" in 5 of the 7 phases
unit bench, step back by 15 and by 5 buckets    f4eaabe: "move into last bucket 0: base 3ff0 is 15
                                                buckets below its lowest rank 3fff"
unit bench, an entry filed into the new last    a6f4464: "move into last bucket 15: base 10a0 above
bucket in the step-back cycle                   its rank 103d", "floor 4256 above rank 4157 held"
=============================================== ======================================================

On 00d5878 the bench passes (``signoff run ... --only lock,design,bench,mutants,coverage -j 3``:
15 of 15 bench items; mutants 27 of 30, 20 of 20 in control, with survivors 5, 10 and 14 as
before; 99.8% of lines and branches), and the unit bench gives 0 errors, also with seeds 2 to 5
(scratch copies of the bench, 150 random streams each).

First try: the adder behind the select (commit a6f4464)
--------------------------------------------------------

Synthesis shared the two edge adders behind the spill/descriptor select, so the add came after
the whole step-back decision. With ideal clocks after placement the path from ``gap_adjust_q`` to
``u_overflow/last_edge[20]`` arrived at 1,047.7 ps (+6.4 ps), and the tree's repair started at::

       0* | ... |  -71.609 |    -2982.8 |    -9310.1 |    380 | u_overflow/last_edge\[20\]$_SDFFE_PP0P_/D

(run 032: -38.2 ps, StTNS -457.0 ps). The run was stopped, and commit 00d5878 moved the add to
the next cycle, from registers.

Second try: global placement diverged (commit 00d5878)
-------------------------------------------------------

Synthesis gave 66,409 cells and 11,528.6 um2, 44.8% of the frozen core (run 032: 67,074 cells,
45.2%). Global placement at a step growth of 1.03 ran as before to overflow 0.20 and then blew up
without an error, as in run 009 at 1.05::

      640 |   0.1975 |  3.490069e+05 |   +1.07% |  8.95e-06 |
      660 |   0.2717 |  5.451356e+05 |  +44.54% |  1.31e-05 |
      700 |   0.3357 |  2.394304e+06 |  +28.45% |  2.52e-05 |
    [INFO GPL-0101]    Iter: 768, overflow: 0.195, keep resizer changes at: 0, HPWL: 3592910984

Detailed placement's repair then started at -4,132 ps with 7,066 violating endpoints, and the run
was stopped. At 1.02 (commit e341227) the placer converged: 340,599 um at iteration 1,200,
overflow 0.10, in 236 s at 12 threads.

Third try: an SRAM clock hung on a far net
------------------------------------------

After placement the worst path was -28.76 ps (TNS -41.05 ps) into ``u_overflow/bank[3]``, and the
tree's repair ended at -6.83 ps. At global routing the setup repair reached -23.08 ps, and then
the hold repair could not bring ``u_flow_state/bank[3].u_sram/u_macro/raddr_in[5]`` from
``in_data[62]`` over -28.1 ps at FF, while its buffers on the rank unit's paths into the
flow-state SRAMs left setup at -68.74 ps (TNS -1,773 ps, ``wdata_in[28]`` of bank 2). The read
clock of bank 3 arrived at 483.6 ps at SS and 316.0 ps at FF, 175 ps and 134 ps after the ports'
reference. ``post_cts.tcl`` had hung flow-state banks 0, 1 and 3 on ``clknet_4_0__leaf_clk_regs``,
the net above each one's nearest leaf buffer, and that net's driver is far from bank 0.

In a scratch repair on that global-route database with the ECO's settings (setup margin 10 ps,
no buffer removal, then hold with 5 ps), setup came to +10.15 ps but the hold at ``raddr_in[5]``
stayed at -28.2 ps, so the run was stopped before its detailed route. Commit 27fc6be taps the net
whose driver is nearest to the SRAM's clock pins: flow-state banks 0 and 2 now hang on
``clknet_4_5__leaf_clk_regs`` and 1 and 3 on ``clknet_4_0__leaf_clk_regs`` (drivers 57.1, 36.3,
36.1 and 15.3 um away), and their read clocks arrive at 396 to 415 ps at SS on placement
parasitics. After the tree's repair: setup -2.92 ps, TNS -6.78 ps, hold +13.36 ps.

Fourth try: global and detailed route
-------------------------------------

Global routing with the new tree had no overflow and 713,589 um of wire. Its repair ended at
setup -12.55 ps (TNS -522.05 ps) and hold +12.95 ps, short of the 15 ps hold margin in places
(RSZ-0064) but with no hold violation (run 032: -2.12 ps, TNS -2.32 ps). The detailed route
did not converge, where run 032's reached no marker after 14 iterations (33,184 ... 295 after
five)::

    27707 9656 8762 2185 1588 1217 1003 779 708 624 504 383 317 210 170 146 137 155

It was stopped in its 19th iteration, after about 3 h 5 min at 12 threads and 30.1 GB at peak.
The 504 markers of iteration 10 (``5_route_drc.rpt-10.rpt``: 256 end-of-line keep-out, 93
shorts, 66 end-of-line spacing, 60 metal spacing, 29 cut) all lie within x 60 to 80 um and y 12 to 24 um, in the channel between
overflow banks 4 and 5, on the overflow unit's fanout-tree nets. Cells fill 64% of the window at
x 58 to 80 um, y 10 to 26 um (224.0 um2 of 352 um2, 1,826 cells, 1,777 of them the overflow
unit's), against the placement target of 62%. Run 032's placement of nearly the same netlist left
no such spot.

Not done in this run
--------------------

A0 of the current sources has no routed database, no ECO rounds and no sign-off, and B0,
``make signoff`` and the views wait for it. The channel between overflow banks 4 and 5 needs
less cell density before the next placement.
