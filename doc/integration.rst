Lanner-PIFO integration
=======================

Lanner-PIFO is delivered as one flat hard block in ASAP7, 228.96 x 118.80 um, with one clock,
one synchronous reset, one supply pair and twelve 128x64 SRAMs inside. Its behaviour at the
ports is specified in :doc:`interface`. There are two revisions with the same ports, pins,
outline, SRAM places, power grid and clock tree. A0 is built to the current aging guidance.
B0 is A0's routed database with hold buffers and resized cells for the updated guidance (10 ps
of hold uncertainty, 90 ps on data nets), and sign-off's equivalence check must prove its netlist
equal to A0's.

A0 and B0 of release 1.0 gave ``SIGNOFF PASS`` in its release run (run 031). The sources have
changed since (commit 8d9723d). A0 of the current sources gave ``SIGNOFF PASS`` (run 033); B0
has not been built on it yet. The last section lists what is open, with its figures.

Outline and pins
----------------

The die starts at (0, 0), and the core is 224.64 x 114.48 um from (2.16, 2.16). Every signal
pin is a 0.024 x 0.084 um shape at the die edge. The positions below were read from run 008's
database (run 016 places them alike), and the LEF abstract gives the exact shapes.

==================  =====  =====  =====  =====================================================
Port                Dir    Edge   Layer  Position (um)
==================  =====  =====  =====  =====================================================
``in_valid``        in     west   M4     y = 25.056
``in_ready``        out    west   M4     y = 26.112
``in_data[63:0]``   in     west   M4     y = 27.168 (bit 63) to 93.744 (bit 0), 1.06 um apart
``out_valid``       out    east   M4     y = 25.056
``out_ready``       in     east   M4     y = 26.064
``credit``          in     east   M4     y = 27.120
``out_data[63:0]``  out    east   M4     y = 28.176 (bit 63) to 93.744 (bit 0), 1.04 um apart
``scan_in[7:0]``    in     south  M5     x = 13.392 (bit 0) to 103.248 (bit 7)
``scan_en``         in     south  M5     x = 112.464
``clk``             in     south  M5     x = 114.480
``rst_n``           in     south  M5     x = 116.448
``scan_out[7:0]``   out    south  M5     x = 125.712 (bit 0) to 215.568 (bit 7)
``VDD``, ``VSS``    inout  top    M9     straps over the whole core (see Power)
==================  =====  =====  =====  =====================================================

Signals are routed on M2 to M7 inside the outline, and M8 and M9 carry only the power grid,
which is part of the chip's. The LEF abstract obstructs M1 to M9 over the whole outline, so the
chip routes nothing across the block, and its supply meets the block at the M9 straps that are
the block's power pins.

Clock and reset
---------------

``clk`` is the only clock. It runs at 900 MHz (1.111 ns) in functional mode and at 100 MHz
(10 ns) in scan shift, and every register and SRAM works on its rising edge. The block has its
own clock tree from the pin, so the chip delivers ``clk`` to the pin like any other input, with
at most 90 ps of transition. The Liberty views carry the tree's insertion delay in their arcs.

``rst_n`` is active low and synchronous. It is sampled by a register next to the pin, with the
same 555 ps budget as the other control inputs, so the chip must deliver it synchronous to
``clk``. What the block does from the first cycle that ``rst_n`` is low until ``in_ready`` rises
after the flow-state clear is given in the Reset section of :doc:`interface`.

Scan
----

Every register is a scan flip-flop on one of eight chains: ``scan_in[i]`` feeds chain *i*, whose
last flip-flop drives ``scan_out[i]``. Run 016's database has 7,620 flip-flops, so each chain
holds 952 or 953. Each flip-flop's inverted output feeds the next scan input, so a chain's
polarity depends on its length and on any inverters in it. ``make check-scan`` traces every
chain of a database, prints each chain's length and polarity, and flushes it in simulation.

Shift uses ``clk`` at 100 MHz with ``scan_en`` high, which also opens every clock gate. In
functional mode ``scan_en`` must stay low. Shift mode times ``scan_en`` as an input at the shift
clock with the budget of every port there (below), so the block meets setup and hold from
``scan_en`` to every scan flip-flop and clock gate when the switch between shift and capture
keeps to that budget. The Liberty views carry setup and hold arcs from ``scan_en`` to ``clk``,
from which the chip times the switch at its own test clock.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and no power switch. Its pins are the M9
straps of the grid, 1.6 um wide, running north to south over the whole core height, VDD and VSS
alternating 1.6 um apart with each net repeating every 7.2 um. M8 carries straps of the same
width and pitch east to west. Both layers belong to the chip's grid, so the chip continues them at
the same pitch.
Below them the block has its own M7, M6 and M5 straps every 5.4 um, M1 and M2
rails, and M5 straps over each SRAM.

The block's static IR-drop limit is 3% per rail, with each SRAM taken at 2 mW, fed from pads that
the block assumes on a 43.2 um checkerboard (16 um pads, VDD and VSS alternating). The pad list is
in the Power section of :doc:`specification`. The chip's own drop adds to the block's, so the chip
must hold its share below what is left of the supply budget.

Timing budgets
--------------

The block was closed to these budgets at SS (0.63 V, 100 C) for setup and at SS and FF for hold.
They count from the clock's mean arrival at the block's registers, with a BUFx4_ASAP7_75t_R
driving every input, ``clk`` included, and 4 fF on every output.

===================================================  =======  ======  ================================
Ports                                                Outside  Inside  Note
===================================================  =======  ======  ================================
``in_valid``, ``in_data``                            445 ps   666 ps  from the buffer manager
``credit``, ``out_ready``                            500 ps   611 ps  from the egress pipe
``out_valid``, ``out_data``, ``in_ready``            555 ps   556 ps  to the egress pipe and buffer
                                                                      manager
``rst_n``, ``scan_in``, ``scan_out``                 555 ps   556 ps  functional mode, half the period
every port, shift mode                               4.0 ns   6.0 ns  40% of the 10 ns shift period
===================================================  =======  ======  ================================

Setup uncertainty is 33 ps. Hold uncertainty is 5 ps in A0 and 10 ps in B0. Derates are 5% on
cells and nets, early and late, and 10% on the SRAMs' delays and on their setup and hold
checks. Data nets are held to 120 ps of transition
in A0 and 90 ps in B0, and clock nets to 90 ps in both. The minimum input and output delays are
0 ps, so the chip's own hold at the block's ports is checked against the Liberty views' hold arcs
and clock-to-output delays.

Every port is registered next to its pin except the flow-state read address, which goes from
``in_data[61:53]`` to the four flow-state SRAMs beside the west pins in the same cycle.

The SRAM's timing view
----------------------

The kit's ``fakeregfile_128x64`` has one typical Liberty view (0.7 V, 25 C). The block uses it
at every corner, with 10% of derate on each side, and it has no layout: the block's GDS holds
the twelve SRAMs as empty cells of that name, and the chip takes their layout from the memory's
own views. Everything that passes through an SRAM therefore rests on the typical view and is an
estimate: the read address path from ``in_data``, the read data into the flow-state and overflow
registers, hold at the SRAM inputs, the block's power (83.7 mW of the 101.73 mW in run 033 are the
SRAMs'), and its IR drop. The Liberty views are written with the derates set aside, so their arcs
through an SRAM carry its typical delays alone.

Views
-----

``make views`` builds the views of both revisions into ``build/views/a0`` and ``build/views/b0``,
and ``make views-a0`` or ``make views-b0`` builds one of them. Each first builds its revision's
final database if it is missing or out of date: A0 through the whole flow, B0 through
``make b0`` on A0's. The views are built and never committed.

==============================================  =========================================================
File                                            Content
==============================================  =========================================================
``lanner_pifo.gds``                             layout, the SRAMs as empty cells
``lanner_pifo.lef``                             abstract: pins, supply straps, obstructions on each layer
``lanner_pifo.v``                               flat netlist, without fill, decap and tap cells
``lanner_pifo_SS.lib``, ``lanner_pifo_FF.lib``  timing model of functional mode at SS and FF
``lanner_pifo_{SS,TT,FF}.spef``                 parasitics of the final layout
``lanner_pifo_func.sdc``, ``_shift.sdc``        constraints of each mode as the block was closed to them
==============================================  =========================================================

Each Liberty file is written in a session with only its own corner loaded, because with several
loaded the fast model gets the slow clock-to-output. The functional SDC is read without its
``set_driving_cell``, which ``write_timing_model`` would otherwise count into every arc, and
with ``scan_en`` free instead of held low. The models have setup and hold arcs from every input
to ``clk``, ``scan_en`` included, and
clock-to-output arcs to every output except ``out_data[62]``, which is always 0 (see
:doc:`interface`). ASAP7 has one set of extraction rules, so the three SPEF files are one
extraction, the final stage's, under each corner's name. Sign-off extracts again with its own
via resistances. The SDC files are written after the mode's constraints are read on the final
layout, so their port delays name the register at the clock's mean arrival as reference pin.

Open items
----------

The design is not signed off in full. Commit 8d9723d changed the RTL (per-flow order and finish
tags), derated the SRAM's setup and hold checks and timed ``scan_en`` in shift mode. A0's final
database of those sources gave ``SIGNOFF PASS`` (run 033), and its layout check fails on the
clock aims below. Commit 00d5878 then changed the overflow calendar's step back, and the layout
of the current sources has no signed-off final database. Its detailed route stopped at 155
markers in run 034 and reached none in run 035. Both ECO rounds ran in run 036, and the second
left hold at -41.93 ps after moving clock buffers of the link table's gated trees. Before that
round, sign-off's timing group already failed on clock-pin slew (238.6 ps at TT), port-register
skew (69.5 ps) and hold from ``in_data`` (-38.3 ps). The gated clock trees are now wired again
by place after the tree builder (run 038); no layout with them has finished routing (run 039).
So the A0 figures
below are run 033's. B0 has not been built on either, so B0's figures below are release 1.0's, whose
A0 and B0 gave ``SIGNOFF PASS`` in its release run (run 031), with the SRAM inputs checked
against 50 ps of setup and hold instead of the derated 55 ps and no path from ``scan_en``
timed. The figures come from the run records, named in each row.

==============================  =====================  ============================================  ======
Item                            Requirement            Figure                                        Run
==============================  =====================  ============================================  ======
clock insertion and skew at SS  300 ps and 30 ps       392.3 ps at most and 94.7 ps of skew on A0    033
                                (aims)                 (run 033); 391.1 ps and 90.4 ps on B0 of
                                                       release 1.0 (run 031)
size                            about 50,000 cells     66,409 cells in the synthesized netlist       034
==============================  =====================  ============================================  ======

On B0's final database of release 1.0 (run 031), setup (+6.39 ps at SS), hold (+2.02 ps with 10 ps of
uncertainty), the worst data transition (87.1 ps at SS against 90 ps), routing, DRC, LVS,
equivalence with A0's netlist and the frozen ports, pins, outline and clock tree pass, and 240
cells (0.299% of A0's) moved. ``make views-b0`` built B0's views from it (run 031).

On A0's final database of run 033 (the sources before commit 00d5878), setup (+5.7 ps at SS), hold (+3.8 ps at FF),
the worst data transition (116.6 ps at SS), the clock's transition (50.5 ps at TT) and port skew
(27.7 ps), static IR drop (2.53% on the worse rail), routing, DRC and LVS pass, and ``scan_en``
is timed in shift mode (setup +5.33 ns at SS) (run 033). ``make views-a0`` built A0's views
from it (run 033).

The power figures (101.73 mW for A0, run 033, and 101.45 mW for B0 of release 1.0, run 031, at
TT at the sustained workload) and every SRAM figure are estimates, for the reason given above.
