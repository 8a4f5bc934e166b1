Run 039: A0 with the gated trees wired again by place (running)
===============================================================

``make eco NUM_CORES=12`` at commit e1d37d1, in the build folder of run 038 (synthesis, floorplan
and placement kept: their inputs are unchanged). Started at 04:06; this record was written while
the detailed route ran, and holds what had finished by then.

Clock tree (``flow/post_cts.tcl`` with ``flow/gated_leaves.tcl``)
-----------------------------------------------------------------

- 51 gated trees of at most 200 flops wired again on the builder's own buffers; 174 of the
  builder's dummy loads removed. The widest leaf, as half the perimeter of its flops' box, went
  from 79.7 um to 36.6 um.
- The flops of the rebuilt trees take the clock 2.2 ps later on average than on the builder's
  trees (placement parasitics; from 6.2 ps earlier, ``bucket[13]``, to 21.0 ps later, the insert
  unit's entry gate).
- After the repair: setup -10.62 ps, TNS -280.33 ps, hold +14.08 ps, with 3,661 hold buffers by
  the repair's count (run 035: -13.24 ps, -285.58 ps, +13.11 ps, 3,086).

These equal try i of run 038, which ran at 11 threads.

Global route
------------

797,290 um of wire, no overflow. The report (``5_global_route.rpt``): setup -52.85 ps, TNS
-2,648.90 ps; the worst hold path -24.18 ps at FF (``u_overflow/link_group[4].link[75]`` to
``link_group[5].link[91]``), and the repair left some hold checks within its 15 ps margin
unmet (RSZ-0064). The worst setup path runs from the overflow's queue tree (213 flops, left as
the builder made it) into ``bucket[1].single_q``, whose rebuilt tree takes the clock 20 ps
earlier.

``make clock-report`` (flow's slow corner, global-routing parasitics):

- flop clock pins: none of 7,621 over 57 ps (run 035's tree: 123, worst 230.4 ps);
- clock-net input pins: 21 of 8,999 over 90 ps, worst 198.9 ps on upper levels of link group
  5's tree, and 174.2 ps at ``clkbuf_leaf_14_clk/A`` on the gates' own tree;
- port registers: 307, mean 385.7 ps, from 352.3 ps to 427.9 ps (``u_flow_state/state_word[7]``),
  42.2 ps from the mean at most (run 035's tree: 56.1 ps; sign-off's limit 55.6 ps).

Still to come
-------------

The detailed route, the final report, both ECO rounds, sign-off's timing group and the whole
sign-off run, and the own checks. The 21 clock-net inputs over 90 ps are not mended by the
ECO, which leaves the tree as it is; sign-off's judgement of them after routing is to be read.
