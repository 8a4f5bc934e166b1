Run 036: A0's two ECO rounds and sign-off on the current sources
=================================================================

Run 035 routed the current sources (the RTL of commit 00d5878, the flow of commit fc1912e) with no
marker, and the first ECO round's edit had reached setup +10.01 ps and hold +5.40 ps on
sign-off's extraction when its route was cut off. This run is ``make eco NUM_CORES=12`` in run
035's kept build folder, at commit c79a9a5 (same flow files as fc1912e). The stamps kept the stages up to the
first round's edit ("inputs unchanged"), so the run began with that round's route.

First round: route and swaps
----------------------------

The route of every signal net on the kept guides (``7_2_eco_route.log``, 83,278 nets) gave the
same first two marker counts as in run 035 (35,698 and 9,542), then 8,188, 1,275, 675, 347, 216,
161, 87, 83, 49, 13, 8, 6, 6, 6 and 0, in 17 iterations, 1 h 36 min at 12 threads and 30.1 GB
at peak. It laid 664,661 um of wire and 954,584 vias (run 032: 0 markers after 13 iterations).

Sign-off's extraction on the new wires gave setup -25.18 ps (TNS -446.70 ps) and hold
+1.79 ps, against +10.01 ps on the old wires before the route. The swaps (``7_3_eco_swap.log``)
then gave 98 drivers over the 114 ps transition aim faster flavours and 25 wire buffers a
stronger cell in place (-31.38 ps after those), and 194 cells on 60 endpoints under 5 ps a faster
flavour, none taken back for hold: setup +7.16 ps, hold +1.79 ps (run 032: +6.98 ps,
+5.57 ps). The flow's report of the round: 14,189 um2 of cells and SRAMs, 55% of the core.

Second round
------------

The edit (``base_eco2/7_1_eco_edit.log``) found 59 drivers over 114 ps and gave 33 of them the
weakest stronger cell that brings their loads under (for example ``u_overflow/wire53844``
BUFx2 to BUFx3, 116.0 to 86.0 ps); 35 of 87,577 cells moved (0.04%), none added or removed.
443 nets with a wire on M1 to M3 over the 46 changed cells were routed again. Setup +7.16 ps and
hold +5.11 ps on its reading.

The route of every signal net again (``base_eco2/7_2_eco_route.log``, 83,278 nets) went from
35,416 markers to 9,136, 7,452, 1,108, 540, 297, 206, 155, 78, 70, 50, 46, 45, 44, 39, 37, 37,
31, 27, 15, 13, 10, 9, 9, 4, 4, 4 and 0, in 28 of its 30 iterations, 2 h 36 min at 12 threads
and 30.2 GB at peak (run 033: 0 after 13), with 662,575 um of wire and 953,722 vias, so the mend
had nothing to do. On sign-off's extraction after this route, setup is +5.37 ps and hold
-44.37 ps. The swaps gave 12 drivers a faster flavour and 8 a stronger cell for slew, and found
no setup endpoint under 5 ps: setup +5.37 ps, hold -41.93 ps. The flow's final report counts 36
hold violations. A scratch STA on the final database and the round's SPEF (``report_checks
-path_delay min``, 4 threads) finds 35 endpoints under 0 ps at FF, TNS -528.09 ps, and 33 of them
are link-table flops in ``u_overflow/link_group[1]`` to ``[7]`` (12 in group 6), mostly scan
inputs behind a hold buffer. The worst::

    Startpoint: u_overflow/link_group[2].link[47].link_q[6]$_SDFFE_PP0P_
    Endpoint: u_overflow/link_group[2].link[47].link_q[3]$_SDFFE_PP0P_ (SI)
    launch clock at the flop   166.0 ps (clkbuf_3_0__f_u_overflow/link_group[2].group_clk)
    capture clock at the flop  262.9 ps (clkbuf_3_3__f_u_overflow/link_group[2].group_clk,
                                         91.9 ps through that buffer and its wires)
                                -41.93   slack (VIOLATED)

The cause is the edit's moves of clock buffers. For the clock pins over the transition aim,
the edit moved 14 leaf buffers of the gated trees towards their sinks (run 033: one), 11 of them
in the link groups. ``clkbuf_3_3__f_u_overflow/link_group[2].group_clk`` went 12.3 um east. In the scratch STA
its input net loads its driver with 37.3 fF at FF (the sibling net 9.8 fF), and that leaf's 17
flops take the clock about 97 ps later than the leaf of the launching flop in the same group. The edit judged
hold at +5.11 ps after the moves, on estimated wires for the moved nets, so it added no hold
buffer. The gated trees of the link groups were already slow after the first round: the edit
found ``clkbuf_3_3__f_u_overflow/link_group[4].group_clk`` at 241.8 ps on its worst load at SS
with no stronger cell, and the first round's swaps had left clock buffer inputs at 120 to 124 ps.
They are the trees of the link table whose cells the padding of run 035 spread out.

Sign-off's timing on the earlier databases
------------------------------------------

Since the final database fails hold, the timing group of the sign-off command ran on the two
databases before it, each with its own output folder (``signoff run signoff/lanner_pifo.toml
-D layout=base --only timing -j 6`` and the same with ``layout=base_eco``; not recorded). Both
fail, on the same three items, which no ECO round has mended:

.. table:: Sign-off's timing group (SS, TT, FF as marked)

   =====================================  ==========================  ==========================
   item                                   routed flow (``base``)      first round (``base_eco``)
   =====================================  ==========================  ==========================
   setup, SS                              -32.11 ps (63 endpoints)    +7.16 ps
   hold, FF (functional mode)             -40.10 ps (117 endpoints)   -38.32 ps (118 endpoints)
   worst hold path                        ``in_data[60]`` to ``u_flow_state/bank[1]`` SRAM ``raddr_in``
   clock-pin slew, TT (limit 60 ps)       241.79 ps, 88 of 7,621      238.61 ps, 86 of 7,621
   port-register skew, SS (55.6 ps)       74.29 ps, 91 of 307         69.52 ps, 95 of 307
   pin slew over 120 ps, SS               660 pins                    114 pins
   =====================================  ==========================  ==========================

The clock pins over the limit are the gated trees of the link table (``u_overflow/link_group[2]``
to ``[7]``; the worst, ``link_group[4].link[75]``, at 238.6 ps at TT), and the port registers
farthest from the mean arrival are in the ingress unit (``u_ingress/reads_q[0]`` at 390.6 ps
against a mean of 321.1 ps at SS). In run 033 sign-off found 50.46 ps on the clock pins and
27.7 ps of port skew. So run 035's tree, on the spread-out link table, was already outside the
clock limits after routing, and the ECO rounds cannot mend that: the first only repairs data
paths, and the second's moves of those leaf buffers broke hold.

The worst hold path starts at the input port. Sign-off counts its budget from the mean clock
arrival at the registers on the routed database (at FF 177.6 ps, the clock of the
reference register in ``u_overflow/link_group[3]``), while the flow's SDC, written after the
tree, keeps the reference register chosen then, ``u_overflow/link_group[6].link[99].link_q[1]``. The
gate of link group 6 takes its clock through a delay buffer that drives 33.4 fF of wire, and a
flop of that group takes its clock at 250.6 ps at FF in the final database. Bank 1's read clock comes at 273.7 ps at FF
through ``clkbuf_4_0_0_clk_regs`` (79.2 ps into 40.2 fF). So the ECO's repair judged this path
from a later launch and saw hold at +1.79 ps where sign-off finds -38.32 ps. The size of each
part of that gap was not measured.

Not done in this run
--------------------

A0's final database of this run fails hold, so the whole ``signoff run`` was not started on
it, and neither were the project's own checks, B0, ``make signoff`` or the views. The databases
before it fail sign-off's clock-pin slew and port skew. A0 of these sources needs a new tree at
least: the link table's gated trees within 60 ps at TT after routing, and the ports' registers
within the port-skew limit. The ECO's repairs need the SDC read again on the routed database,
so that the port budgets count from the same mean arrival as sign-off's. The second round's
moves of clock buffers need hold judged on routed wires. None of this is written yet.

The hold buffers of the tree
----------------------------

Run 035 counted 3,086 hold buffers after the tree against 537 in run 034, from the repair's
own count (``RSZ-0032``). The tree's databases tell otherwise. Counting the instances named
``hold*`` in each ``4_1_cts.odb``: run 032 3,478, run 034 3,193 and run 035 3,110, all
BUFx2_ASAP7_75t_R, while the repair's own count was 2,318, 537 and 3,086. In all three the
repair started from about 3,100 to 3,300 endpoints under the 15 ps hold margin (the worst an
overflow SRAM's ``wdata_in`` at -62.8 to -76.9 ps) and grew the cell area by 2.0 to 2.1%. So
the tree of run 035 needs no more hold buffers than the earlier ones; the count in the log is
not the number of buffers left in the database, and the records of runs 034 and 035 that
compare it are wrong in that figure.

Changes after this run
----------------------

Two changes follow from the findings above; no layout with them has finished.

- The clock tree clustered sinks within 20 um (``CTS_CLUSTER_DIAMETER`` in ``flow/cts.mk``,
  commit 07c8e77), instead of the tool's 50 um, for the long leaf nets of the link table. Run 037
  found no gain at global routing, and the setting was taken out again.
- A0's ECO rounds read ``constraints/func.sdc`` again on the routed database before their repair
  (``LANNER_ECO_SDC``, ``flow/eco_start.tcl``) and write it back as the round's SDC. In a scratch
  run of ``flow/eco_start.tcl`` on the first round's final database with its own SPEF (2
  threads), the reading before the repair became hold -37.51 ps at FF, on
  ``u_flow_state/bank[1]``'s ``raddr_in[5]``, the path on which sign-off found -38.32 ps, where
  the flow's own SDC gave +1.79 ps. The new reference register is
  ``u_egress/reply_entry[3][36]``.

``make eco NUM_CORES=12`` with both started from the tree in a copy of this run's build folder
(run 037).

