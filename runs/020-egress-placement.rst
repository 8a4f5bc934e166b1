020: Where the egress stands, and its port registers held at the east pins
==========================================================================

The plan puts the egress at the east edge beside ``out_*`` and ``credit``. Run 013 (RTL
022e80c) does not: at the clock-tree stage 1,585 of the egress's 2,704 cells stand in the
middle band, west of the array band. This run reads where each of ``pifo_egress``'s registers
and gates stands in run 013's ``4_cts.odb``, and why, and then tries three ways of holding the
output side at the east edge in global placement only. The flow was not changed.

Cells are counted by instance name (``u_egress/``), with the band limits of run 013's floorplan
log (FLW-0705): middle band up to x 151.632 um, array band to 220.320 um, then the 6.48 um
strip along the east edge. A flip-flop counts with its register, and a gate with the register
group that its output reaches inside the egress, through buffers (a gate that reaches several
groups counts as control). Slacks come from OpenSTA with the slow libraries, the stage's SDC
and placement parasitics, at 2 threads.

Run 013
-------

================================ ================== ==================
group (flip-flops)               flip-flops         gates
                                 middle/array/strip middle/array/strip
================================ ================== ==================
``reply_entry`` (216)            216 / 0 / 0        481 / 0 / 0
reply read multiplexer           none               444 / 74 / 0
``output_data_q`` (63)           5 / 1 / 57         60 / 17 / 224
``skid_entry_q`` (128)           10 / 2 / 116       32 / 9 / 386
``departure_time`` (30)          12 / 2 / 16        109 / 71 / 1
``credit_count_q`` (8)           8 / 0 / 0          80 / 0 / 0
control (20)                     19 / 0 / 0         109 / 49 / 91
total (465)                      270 / 5 / 189      1,315 / 220 / 702
================================ ================== ==================

Control is ``output_valid_q``, ``output_class_q``, ``skid_count_q``, the reply queue's pointers
and count, ``credit_q``, ``deq``, the local reset, ``departure_valid``, ``departed_pulse`` and
two synthesized copies of the reply head. ``reply_taken`` (counted in control) and 2 gates
stand in the west band beside the ingress, which they drive. Of the 220 gates in the array
band, 206 are repair buffers on the reply word, on ``departure_time`` and on the control's
selects.

The array region keeps every other cell out of x 151.6 to 220.3 um, so an egress cell stands
either west of the array band or in the strip east of it, and wire length decides which. The
descriptor side goes east: the skid entries and the output register take the head entry
(block 0 at x 199 um) and drive ``out_data``. The reply queue goes west, beside the rank unit
(x 14 to 65 um), whose operand registers are its only writer, and its 54-bit read word then
crosses the array band to the output register. The credit counter stays by the configuration
unit, which counts lost credits and reads it. The control is tied to both sides, to the reply
read multiplexer and pointers in the west and to the pins and the output register in the east,
and the placer puts it at the array band's west edge (x 145.6 to 151.6 um).

So ``out_valid`` and ``credit`` are registered about 80 um from their pins, where the specification
registers every port next to its pins. ``out_ready`` crosses the array band three times on its
worst path: from its pin to the output-free logic at x 150.7 um (its input buffer stands at
x 156.7 um), east through two buffers to the skid select at x 222.7 um, and back west through
three more to one of the ten skid flip-flops left in the middle band (x 147.5 um). That path
has the least slack of any egress path after the tree::

    out_ready -> skid_entry_q[0][60]/D               56.5 ps
    departure_time[16] -> u_rank vtime_q[29]/D       82.5 ps
    u_egress deq -> u_array block[3] deq/D          170.9 ps
    output_valid_q -> out_valid                     286.3 ps
    credit -> credit_q/D                            376.7 ps
    u_rank operand_valid -> reply_entry[3][3]/D     408.8 ps

Trials in global placement
--------------------------

Each trial read run 013's ``3_2_place_iop.odb`` and ran the flow's own command
(``global_placement -density 0.62 -timing_driven -keep_resize_below_overflow 0
-force_center_initial_place -min_phi_coef 0.95 -max_phi_coef 1.03``) at 2 threads, in a scratch
folder. The same script without a change reproduced run 013's global placement to the figure
(328,740 um of wire at iteration 760).

A region over the strip for the 198 flip-flops of the output side (output register, output
valid and class, skid entries and count, ``credit_q``, ``deq``) failed as in run 005. The
placer gave the 741.8 um2 strip the same 822.4 um2 of fixed cells as the array region, and
diverged::

    [INFO GPL-0014] Region name: egress_output_cells.
    [INFO GPL-0019] Utilization:                   -80.683 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

Putting the same flip-flops into the array region, widened to the east edge, converged, but
the placer put all 198 at the region's west edge (x 152.3 um) and their gates in the middle
band, one egress cell staying in the strip. That is the wrong way.

Fixing only the 65 port registers (``output_data_q``, ``output_valid_q``, ``credit_q``), each
on the row nearest its pin against the east end cap with status FIRM, converged at iteration
756 and pulled the rest of the output side east:

========================================== ============== ==============
global placement                           run 013        port registers
                                                          fixed
========================================== ============== ==============
egress cells, west / array band / strip    1,316/9/829    474/22/1,658
control flip-flops in the strip            0 of 20        16 of 20
``reply_entry`` flip-flops in the strip    0              140 of 216
head block (block 0), median x             199.0 um       213.2 um
strip density (cells over free area)       18.2%          34.8%
wire length (placer's figure)              328,740 um     319,249 um
nets spanning the whole array band         95             86
x extent inside the array band, all nets   35,338 um      32,692 um
the same, egress nets                      8,305 um       6,868 um
``out_ready`` to skid entries, no repair   -314.5 ps      -12.7 ps
rank unit to ``reply_entry``, no repair    -350.5 ps      -603.4 ps
========================================== ============== ==============

The reply path still crosses the array band once, but for 140 of the 216 reply entries the
54-bit write bus crosses instead of the read word, which makes the write path from the rank
unit longer. The slacks in the last two rows are before any repair and are only compared.
The array also came out in its planned order, head block at the east end.

Proposal
--------

We propose fixing the egress's port registers beside their pins before global placement, as in
the third trial, and not a region, which the placer cannot hold in a strip this narrow. In
``flow/post_floorplan.tcl``, after ``scan_replace.tcl`` (which rebuilds every flop and would
drop an earlier placement), each of ``u_egress/output_data_q[i]`` (for ``out_data[i]``, all
bits but the constant 62), ``u_egress/output_valid_q`` and ``u_egress/credit_q`` is found by
name and placed on the free row nearest its pin's y, in that row's orientation, against the
east end cap, with status FIRM. In ``flow/post_global_place.tcl`` they go back to PLACED after
stitching, so that repair may size them and detailed placement legalizes them like any other
cell. The trial shows no cost in wire across the array band: the reply path crosses it in one
form or the other either way.

What was not run
----------------

The trials stopped after global placement. Repair, the clock tree, routing and timing after
repair of the third trial were not run, so its effect on the write path into the reply queue
and on hold was not measured. Holding the reply queue whole on one side was not tried. The
cause of the region's negative free area was not looked for in the placer.
