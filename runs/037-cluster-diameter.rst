Run 037: the tree with sinks clustered within 20 um (stopped at global routing)
==============================================================================

Run 036 found the clock pins of the link table's gated trees at 238.6 ps at TT after routing,
against sign-off's 60 ps, on leaf nets of up to 168 um of wire, mostly on M2 and M3. Commit
07c8e77 set ``CTS_CLUSTER_DIAMETER = 20`` (the tool's default is 50 um). ``make eco
NUM_CORES=12`` ran at commit 2d302a7 in a copy of run 036's build folder, so synthesis,
floorplan and placement were kept, and it was stopped after global routing.

The tree's log: 623 clock buffers created (run 035: 881), setup -8.53 ps, TNS -169.58 ps, hold
+13.89 ps (run 035: -13.24 ps, -285.58 ps, +13.11 ps). After global routing and its repair,
setup -24.71 ps, TNS -856.93 ps, no hold violation, 804,731 um of wire.

Clock-pin slew at global routing
--------------------------------

A scratch STA (``estimate_parasitics -global_routing`` on ``5_1_grt.odb``, 2 threads, the
flow's slow corner) reads the clock pins of the 7,621 scan flops. The same script on run 035's
global-route database shows that the fault was visible there, before the detailed route:

==========================  =====================  =====================
figure                      run 035                run 037
==========================  =====================  =====================
flop clock pins over 57 ps  123                    125
worst                       230.4 ps,              199.9 ps,
                            link_group[4].link[75]  link_group[3].link[50]
==========================  =====================  =====================

The leaf nets are no shorter. In run 037 the leaf ``clknet_3_6__leaf_u_overflow/link_group[3]``
has 12 flops spread over x 26.4 to 84.8 um and y 10.7 to 28.5 um, with its buffer at
(81.5, 22.8). Its guides are mostly on M1 to M3. In run 035 the worst leaf (link group 4) had 17
flops over x 26.4 to 70.3 um. Each link group's flops are placed along the overflow strip next
to their read muxes, so one gated tree's leaves span much of the strip, and the cluster
diameter does not bound them. The run was stopped, since its routed database would fail the
same clock limit, and the setting was taken out again (revert of commit 07c8e77).

Not done in this run
--------------------

No detailed route, ECO or sign-off. The cause of the leaves' spread within the gated trees was
not found. Candidates not yet tried: placing each link group's flops together, or building the
gated trees after the flops are placed near their gates. The next tree is to be judged by this
check at global routing before any detailed route.
