Run 030: B0's two rounds on the rebuilt A0 database
===================================================

``make b0 NUM_CORES=12`` at commit 96f47b2, from the build folder of run 029, whose first lines
said "inputs unchanged, results kept" for every A0 stage and for B0's first-round edit. The first
round's route, mend and swaps then ran, and the second round ran for the first time. The mend of
the second round's route was changed on the way (commit 3d51f50, below). B0 is not signed off
in this run.

First round (``base_eco2_b0_1``)
--------------------------------

The route of every data net repeated run 028: markers by iteration 36,862, 6,604, 4,851, 649,
296, 142, 100, 24, 12, 12, 8, 5, 5 and 0, from 21:00 to 22:29 (89 minutes). The mend found no
marker. The swaps gave run 028's figures again:

=========================  ==============  ==============  ==============
Flow's extraction, B0 SDC  setup WNS (ps)  setup TNS (ps)  hold WNS (ps)
=========================  ==============  ==============  ==============
After the route            -68.80          -92.63          +2.06
After the slew swaps       -30.16          -53.97          +2.06
After the setup swaps      +6.40           0.00            +2.06
=========================  ==============  ==============  ==============

Slew swaps: pass 1 found 141 drivers over 85.5 ps and swapped 96, pass 2 found 72 and swapped
12; 13 drivers took a stronger cell in place. Setup swaps: 119 kept, none taken back for hold.

Second round (``base_eco2_b0``)
-------------------------------

Edit (``flow/eco2.tcl`` at 90 ps, aim 85.5 ps, on the first round's final SPEF): 56 drivers had
loads over 85.5 ps, 45 took a stronger cell of their kind, 11 have none (OAI22x1, XNOR2x2,
AOI21x1, OA21x2, OA211x2, AOI211x1, OAI21x1, AND2x6, BUFx16f, HB1xp67). 45 cells resized, 0
added, 21 moved of 85,770 placed (0.02%), 166 nets to route; setup +6.40 ps and hold +2.06 ps
before, and 10 pins still over 90 ps on the old wires, worst 95.1 ps at the loads of
``u_array/block[2].u_block/_6281_`` (OAI22x1, the largest of its kind).

Held route of the 206 nets without wires, 13 of them clock nets of moved flip-flops, among
81,267 held: markers by iteration 630, 132, 102, 27, 25, 25, 6, 6, 2 and then 2 to 5 up to the
27th, in 12 minutes; 2 shorts left. The flow's extraction afterwards: setup +6.39 ps, hold
+2.13 ps. ``flow/eco_route_check.tcl`` then checked a window around each of the 206 nets (32
minutes) and found 105 markers on them: 82 corner spacing, 15 end-of-line keep-out, 4
end-of-line spacing, 2 metal spacing, 2 shorts; 58 on M3, 22 on M2. As in run 026, most are
corner spacing against held wires, which the router does not see.

The slew of the routed database before any mend (a scratch script on ``6_1_route_full.odb`` with
its SPEF, B0's SDC, the limit set to 90 ps, slow corner): 19 pins over 90 ps, worst 94.4 ps at
``u_overflow/_46981_/C``. They lie on six nets (a scratch script listed each pin's net and
driver and whether the held route routed it):

=================================================  ================  =====  ======  ==========
driver                                             cell              pins   routed  edit's
                                                                                    estimate
=================================================  ================  =====  ======  ==========
``u_overflow/wire58634``                           BUFx10 (BUFx5)    7      yes     82.7 ps
``u_overflow/link_group[2].link[34].link_q[3]``    SDFHx3 (SDFHx2)   2      yes     78.2 ps
``u_array/block[2].u_block/_6281_``                OAI22x1           5      no      95.1 ps
``u_array/block[4].u_block/_5081_``                AOI21x1           2      no      92.2 ps
``u_rank/_3960_``                                  OA21x2            2      no      90.6 ps
``u_overflow/_42431_``                             XNOR2x2           1      yes     94.3 ps
=================================================  ================  =====  ======  ==========

Two drivers that took a stronger cell (the first cell in brackets) had their nets routed again
on longer paths than the edit's estimate, and four have no stronger cell of their kind. The
second round's swap step, at 90 ps, comes after the mend and has not run.

Mend
----

The first mend (commit 96f47b2) read 107 markers with 61 signal nets and stopped in its route
with DRT-0155: ``flow/eco_mend.tcl`` widens a net's guides to one layer above its highest, and
``u_overflow/_00648_`` had guides on M7, the top routing layer, so it got guides on M8.

Commit 3d51f50 changes two things. B0's second-round mend first removes the top-layer guides of
the nets that it routes again (``eco/b0_2_mend_guides.tcl``, 8 nets, one of them a clock net),
and the mend runs in passes: while the check finds markers on the mended nets, the mend runs
again on the previous pass's result, up to three passes, and only the last pass's check fails
on a marker left (Makefile, ``eco_mend_step``). A0's stamps are unchanged by it: the mend's stamp
hashes the same files, and a first pass that leaves no marker ends as before.

The first pass's route of the 61 nets, each in widened guides with keep-outs around the other
nets' shapes near each marker, went 1,042, 233, 153, 99, 72, 62, 62, 36, 36, 35, 35, 28, 28 and
26 markers over its first 14 iterations, from 23:42 to 01:00. Each iteration took 4 to 9
minutes, most of it with one thread busy (load average 1.0) on the last fifth of the workers.
It was not converging, and it was stopped at 01:04 in its 15th iteration, so that the machine
could build the first round again under the new makefile layout (below).

So the second round has no final database, its swap step has not run, and B0's sign-off run and
views were not made in this run. The mend's passes after the first are not yet tried on any
database.

A trial of the second round on sign-off's extraction
----------------------------------------------------

Sign-off's extraction (``signoff run signoff/lanner_pifo.toml --only parasitics -D
layout=base_eco2_b0_1``, 168 s) of the first round's final database, in a scratch folder, fed
``flow/eco2.tcl`` in two scratch variants at 4 threads; nothing of them was routed or kept.

- With the 5% aim (85.5 ps): 56 drivers over, 45 upsized, 21 moved, 166 nets, setup +6.40 ps,
  hold +2.06 ps, the same as on the flow's own SPEF. The flow's extraction and sign-off's agree
  on this database, so the gap between the swap step's 46 drivers and sign-off's 84 pins in run
  028 is one of counting (pins against drivers), not of extraction.
- With a 10% aim (81.0 ps): 298 drivers over, 267 upsized, 31 with no stronger cell (OA21x2 10
  times, OA33x2 3, AOI21x1 3), 105 moved (0.12%), 977 nets to route, and hold fell to -1.85 ps
  before any repair.

A buffer for drivers with no stronger cell
------------------------------------------

``eco/b0_2.tcl`` is B0's own second-round edit from commit 460fff5 on: the upsizing of
``flow/eco2.tcl``, and for each driver that has no stronger cell of its kind a buffer at the
driver's place that takes over the driver's net and every load, the weakest of the driver's
flavour that brings the loads under the aim and keeps the driver's setup slack at B0's 5 ps
margin or no less than before. Three scratch trials on a copy of the first round's final
database (``6_0_routed.odb`` of ``base_eco2_b0``, 2 threads) shaped it:

- ``insert_buffer -net`` on ``u_array/block[2].u_block/_6281_`` with a BUFx6f: the driver gets a
  new net to the buffer, and the buffer drives the old net under its old name. Its four loads went
  from 95.1 ps to 21.1 ps and the driver's setup slack from +85.8 ps to +92.2 ps.
- ``remove_buffers`` given that one buffer took out the buffers of the whole fanout tree behind
  it: the driver's net then held 66 pins. A buffer that is not enough is therefore taken out by
  hand (the driver back on its net, the buffer and the new net deleted).
- ``insert_buffer`` after the upsizing's ``replace_cell`` stopped with EST-0104 (inconsistent
  parasitics state), so the parasitics are estimated and the SPEF read again before each buffer.

The edit itself, with B0's settings: 56 drivers over 85.5 ps, 45 upsized as before, 11 buffered
(BUFx2 six times, BUFx3 four times, BUFx4 once) and none left; 11 cells added, 45 resized, 21
moved (0.02%), 188 nets to route; setup +6.40 ps and hold -3.13 ps before legalization. The worst
hold path runs through the new buffer after ``u_rank/_3960_`` to ``wdata_in[14]`` of an SRAM, and
the buffer's net there carries 2.0 fF: the resizer estimates each net that it edits from the
placement, in place of the extracted wire. The buffered loads' slews (20 to 84 ps) and that hold
figure rest on the same estimate; they are not measured on a route. Nothing of the trials was
routed or kept.

What this shows
---------------

Upsizing alone does not close B0's limit. Each held route of the changed nets gives some of them
a longer path than the estimate, which puts loads over the limit again (9 of the 19 pins above,
on 2 nets), and about one driver in five to ten that is over has no stronger cell of its kind
(10 pins on 4 nets). The second round now buffers such drivers (above); a margin for the
route's detours is not yet written, and neither the buffers nor the mend's later passes have
run on a route.

Commit 3d51f50 left ``eco/b0.mk`` as it was, since the whole file was among the first round's
hashed inputs, and any change to it built the first round again (about 1 h 45 min). After this
run, B0's makefile is split in three: ``eco/b0_1.mk`` holds the first round and is the one that
the first round's stamp hashes, ``eco/b0_2.mk`` holds the second round, and ``eco/b0.mk`` includes
both and holds sign-off and the checks. Since the first round's hashed file is new, the next
``make b0`` builds the first round again, once; later changes to the second round keep it.

Known weakness: ``eco/b0_2_mend_guides.tcl`` repeats the marker-reading lines of
``eco/b0_mend_guides.tcl`` (``duplicates``: 7 lines). The first-round script is among the first
round's mend inputs, so sharing the code would build that mend and everything after it again.
