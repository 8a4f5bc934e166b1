Run 038: the clock trees behind the clock gates, judged at global routing
=========================================================================

The build folder of runs 035 to 037 was lost with the machine that held it. ``make grt
NUM_CORES=12`` at commit fb9283a rebuilt A0 from an empty folder (``build/`` linked to a folder
under ``/var/cache``): synthesis to detailed placement took 17 minutes, the clock tree 6 and
global routing 11. Global routing laid 813,055 um of wire, as in run 035, and the tree step's
log gives run 035's figures (setup -13.24 ps, TNS -285.58 ps, hold +13.11 ps, 3,086 hold buffers
by the repair's count), so the flow repeats at 12 threads on this machine.

New ``flow/clock_report.tcl`` (``make clock-report``, on ``5_1_grt.odb`` with global-routing
parasitics; ``CLOCK_STAGE=cts`` reads the tree's database) prints, at the flow's slow corner:
the flop clock pins over the second round's 57 ps, every input pin on a clock net over the SDC's
90 ps for clock paths, and the clock arrival of the 307 registers on port paths against their
mean. It judges nothing. Sign-off's own limits are 60 ps at TT on flop clock pins, the SDC's
90 ps on clock paths at every corner, and 55.6 ps around the mean for the port registers.

The tree of run 035, again
--------------------------

``make clock-report`` on the rebuilt global route (the tree of runs 035 and 036):

- flop clock pins: 123 of 7,621 over 57 ps, worst 230.4 ps
  (``u_overflow/link_group[4].link[75]``), 110 of them in ``u_overflow``;
- clock-net input pins: 103 of 9,173 over 90 ps, worst 234.9 ps at ``clkbuf_leaf_14_clk/A``;
- port registers: mean 397.4 ps, earliest 353.9 ps, latest 453.5 ps
  (``u_flow_state/state_word[7]``, behind the flow-state clock gate), 56.1 ps from the mean.

The global route's report (``5_global_route.rpt``): setup -25.80 ps, TNS -647.38 ps.

Causes, from the tree's log and database
----------------------------------------

- The tree builder groups sinks by place only on a clock net with more than 200 sinks. The
  clock gates' nets have 7 to 650 flops; all but the six array blocks' have 200 or fewer, and
  the builder laid a bare H-tree over the box of their flops and gave each leaf buffer a share
  of them wherever they lie. The widest leaves, as half the perimeter of their flops' box:
  79.7 um (``u_insert/u_entry_gate``), 76.2 um (link group 3), 69.7 um (an insert buffer slot),
  60.7 um (link group 2). The link groups' flops lie along the overflow strip, and those of link
  group 4 between x 9 and 127 um.
- The builder puts the 58 clock gates on a tree of their own ("Clock net clk for macros has 58
  sinks"), groups them by up to 4 within 67.2 um into 15 sinks, and its H-tree stops at the first
  level, since 15 sinks are under its limit of 15 a branch. So ``clknet_1_0_0_clk`` drives 6 loads
  spread over x 17.7 to 78.0 um and y 15.4 to 92.6 um. At global routing its farthest input reads
  234.9 ps of slew and about 60 ps of wire delay. The flow-state and ingress gates hang behind it,
  and their registers are the latest port registers.

Tries, each in a scratch copy of the build folder after placement
-----------------------------------------------------------------

Each changed only the clock tree step (``flow/post_cts.tcl``, and in h the tree builder's
settings). The thread count of each is given, since results differ with it.

==  =============================================  ======  ============  ===========  ========  =================  ========
id  change                                         thr.    clock pins    clock-net    port      setup, TNS at      wire
                                                           over 57 ps    pins over    skew      global routing     (um)
                                                           (worst)       90 ps (worst)
==  =============================================  ======  ============  ===========  ========  =================  ========
--  none (the tree of run 035)                     12      123 (230.4)   103 (234.9)  56.1      -25.80, -647.38    813,055
a   flops of each of the 58 gated trees grouped    3       28 (72.1)     not read     57.1      not read           not read
    by k-means, one group a leaf, leaf buffers
    moved to their groups freely
b   those trees built anew: leaves of at most 14   12      1 (57.3)      not read     81.9      -53.62, -2834.98   799,445
    flops within 25 um, joined by halving
d   each flop to its nearest leaf buffer, leaf     12      53 (159.7)    not read     not read  -24.51, -1018.87   797,941
    buffers moved at most 15 um
e   d, and each SRAM clock buffer on a net of its  3       67 (95.3)     23 (244.0)   58.7      -27.19, -919.48    802,128
    own
f   the builder's buffers and levels kept, wired   12      1 (58.5)      21 (236.6)   85.5      -25.45, -4614.83   805,990
    again from the flops up by k-means, level by
    level; and e's SRAM change
i   f without the SRAM change, and the top buffer  11      0             21 (198.9)   42.2      -52.85, -2648.90   797,290
    of each tree left beside its gate
==  =============================================  ======  ============  ===========  ========  =================  ========

"Not read" marks figures that the try's report did not print: ``flow/clock_report.tcl`` was
written during the tries, and a and d's folders were reused before it was run on them.

- a: the leaves came together, but the level above them now spans the die: a leaf of link
  group 4 at x 8.8 um hangs on a net driven from x 109.2 um, and its input read 363.1 ps of slew.
- b: the new trees came 24 to 64 ps later at the flops than the builder's (placement
  parasitics), one or two levels deeper; the tree step ended at -23.03 ps and TNS -1,737.38 ps
  with 3,416 hold buffers.
- d: latency stayed within 12 ps of the builder's, but the leaf buffers stay near the H-tree's
  points, so a leaf of link group 4 still spans 29 um and reads 159.7 ps.
- e: with one SRAM a net, six of the twelve SRAM clock buffers hang on nets whose drivers lie 16
  to 53 um away (f's log), where they had lain 11 to 34 um away. The port registers' spread did
  not narrow (58.7 ps against 56.1 ps), so the change is not kept. In f, eight inputs on nets of
  the register tree read 131 to 134 ps; whether the SRAM change caused them was not examined.
- f: the clock pins are within reach of sign-off's limit, but the rebuilt trees came 10 to 30 ps
  later at the flops than the builder's (placement parasitics), the tree step ended at -21.32 ps
  and TNS -1,986.50 ps with 3,693 hold buffers, and the latest port register (``state_word[7]``)
  moved from 453.5 ps to 490.5 ps.
- i: with the top buffer beside the gate, the rebuilt trees' flops came on average 2.2 ps later
  than on the builder's trees (placement parasitics; from 6.2 ps earlier to 21.0 ps later, the
  insert unit's entry gate), and the tree step ended at -10.62 ps, TNS -280.33 ps, hold
  +14.08 ps, with 3,661 hold buffers (the tree of run 035: -13.24 ps, -285.58 ps, 3,086). At
  global routing no flop clock pin is over 57 ps, and the port registers lie within 42.2 ps of
  their mean (latest ``state_word[7]`` at 427.9 ps). Setup is worse there: -52.85 ps and TNS
  -2,648.90 ps. The worst path runs from the overflow's queue tree (213 flops, left as built)
  into ``bucket[1].single_q`` on a rebuilt tree that takes the clock 20 ps earlier. The clock-net
  inputs over 90 ps are now on the upper levels of link groups 5, 6 and 0 (up to 198.9 ps) and
  on the gates' own tree (174.2 ps at ``clkbuf_leaf_14_clk/A``).
- j: i with the builder's ``-macro_clustering_size 2 -macro_clustering_max_diameter 20`` (4
  threads). The gates' tree got two levels, 32 sinks after clustering, but the tree step ended at
  -22.70 ps and TNS -1,039.53 ps with 3,844 hold buffers, and the run was stopped there.
- c (not in the table): the builder with ``-macro_clustering_size 1
  -macro_clustering_max_diameter 10`` stopped with signal 11 in ``writeClockNetsToDb``.

What the flow takes
-------------------

``flow/post_cts.tcl`` now builds the gated trees of at most 200 flops again as in i
(``flow/gated_leaves.tcl``). It mends the cause of the clock-pin fault, and at global routing the
port registers' spread narrowed too; the SRAM clock taps and the builder's settings are as
before. Left open at global routing: setup (-52.85 ps, TNS -2,648.90 ps in i), the 21 clock-net
inputs over 90 ps on upper levels of the rebuilt link-group trees, and the gates' own tree,
whose first level still spans half the die.

Not done in this run
--------------------

No detailed route, ECO or sign-off of any try. The run of the flow with i's tree at 12 threads
follows in the next record.
