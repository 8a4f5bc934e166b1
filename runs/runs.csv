run,record,variant,stage reached,setup WNS slow (ps),setup TNS slow (ps),hold WNS (ps),overflow,DRC,std-cell area (um2),cells,commit,note
1,001-depth-trials.rst,DEPTH 64,synthesis,,,,,,9304.2,75117 (66646 without buffers and ties),0bce65b,first synthesis
2,001-depth-trials.rst,DEPTH 48,synthesis,,,,,,8121.7,65939 (58647 without buffers and ties),0bce65b,trial depth; 48 picked
3,002-array-region.rst,DEPTH 48,detailed placement (stopped),,,,,,,,0bce65b + uncommitted RTL,legalizer stalled on repair buffers inside the array region
4,002-array-region.rst,DEPTH 48,setup repair (stopped),-631,,,,,,,bef47b4 + uncommitted RTL,region released after global placement; repair stuck on u_overflow
5,004-first-placement.rst,base,global placement (stopped),,,,,,8745.4 at synthesis,63441 at synthesis,16361cc + uncommitted RTL,placer diverged at density 0.56
6,004-first-placement.rst,base,detailed placement (check failed),-28.9 before legalization,,,,1504 row-check markers,,,85a107c,end caps under pin-zone blockages
7,004-first-placement.rst,base,detailed placement,-40.8,-257.5,not timed (ideal clocks),,0,10443 (13814 with SRAMs),82021 after repair_design,85a107c,goal of -55 ps met; array folded and egress spread
8,005-block-order.rst,base,global placement (failed),,,,,,,,85a107c,a region per array block and one for the egress; GPL-0307 divergence
9,005-block-order.rst,base,detailed placement,-40.8,-257.5,not timed (ideal clocks),,0,10443 (13814 with SRAMs),,85a107c,run 7 repeated with the single array region restored; same figures
10,006-clock-tree-and-routing.rst,base,clock tree (attempt 1),-17.6,-75.8,-44.0 (SS),,,10883.0,82662,4d1e4b6 before the ungated-leaf fix,20 of 24 SRAM clock pins on gated leaves; write-mask chains kept
11,006-clock-tree-and-routing.rst,base,clock tree,-1.0,-1.5,+13.2 (15 ps margin),,,10879.1,82606,4d1e4b6,placement parasitics; insertion 359.6 ps mean; skew 88.2 ps
12,006-clock-tree-and-routing.rst,base,global route (repair failed),,,,0,,,,4d1e4b6 with repair after global routing,GRT-0228 on the unbuffered scan_en net
13,006-clock-tree-and-routing.rst,base,global route,-193.6,-24899.9,,0,,,,4d1e4b6,no repair after global routing; antenna check over 20 minutes in attempt 2
14,007-fanout-trees.rst,base,detailed placement,-25.9,-162.7,not timed (ideal clocks),,,,,4d1e4b6 + fanout trees (uncommitted),626 nets buffered as trees before repair_design
15,007-fanout-trees.rst,base,clock tree,-0.1,-0.3,+14.3 (15 ps margin),,,,,4d1e4b6 + fanout trees (uncommitted),placement parasitics
16,007-fanout-trees.rst,base,global route repair (stopped),-27.0 (repair in progress),,,0,,,,4d1e4b6 + fanout trees (uncommitted),last-gasp phase over 20 minutes; stopped for memory
17,007-fanout-trees.rst,base,global route,-75.2,-2279.0,-32.7,0,,,,4d1e4b6 + fanout trees + SKIP_LAST_GASP at global routing,repair after global routing; setup repair ended at -26.4 ps before the reroute
18,006-clock-tree-and-routing.rst,base,detailed routing (not finished in the session),,,,,10630 router markers after the 2nd optimization iteration,,,4d1e4b6,44453 then 12146 then 10630; mostly M2 end-of-line keep-out
19,008-first-full-pass.rst,base,detailed placement,-25.9,-162.7,not timed (ideal clocks),,,,,1d87035 (RTL 85a107c),same as run 007
20,008-first-full-pass.rst,base,clock tree,-10.5,-26.5,+14.1 (15 ps margin),,,,82264,1d87035 (RTL 85a107c),placement parasitics; insertion 361.3 ps mean; skew 87.2 ps
21,008-first-full-pass.rst,base,global route (stopped),,,,203 at extra iteration 15,,,,1d87035 with M2 and M3 held back by 50% and 35%,overflow beside the north overflow banks
22,008-first-full-pass.rst,base,global route,-346.0,-5150.2,-83.2,0,,,,1d87035 (RTL 85a107c),-16.9 ps at the end of setup repair; slews up to 423 ps after the reroute
23,008-first-full-pass.rst,base,detailed routing (not finished),,,,,1 router marker (M3 spacing) from the 16th to the 26th iteration,,,1d87035 (RTL 85a107c),"42,214 after the first iteration; the rest in the overflow control strip between the bank rows"
24,009-placement-rank-classes.rst,base,global placement (failed),,,,,,,,4bc0a0f,GPL-0305 divergence of the changed RTL at step growth 1.05
25,009-placement-rank-classes.rst,base,global placement,,,,,,,,ce803d9,step growth 1.03; converged at iteration 746; CI checks pass
26,010-changed-rtl-clock-tree.rst,base,detailed placement,-6.9,-49.0,not timed (ideal clocks),,,,,022e80c,RTL with rank classes; denser grid; step growth 1.03
27,010-changed-rtl-clock-tree.rst,base,clock tree,+3.5,0,+12.2 (15 ps margin),,,,77789,022e80c,placement parasitics; insertion 352.1 ps mean; skew 76.5 ps
28,011-global-route-bands.rst,base,global route (stopped),,,,about 125 tiles after each round of 30 iterations,,,,ec9dc85 (RTL 022e80c),run 010's clock-tree database; horizontal overflow at x 72 to 78 um; stopped in the third round
29,011-global-route-bands.rst,base,detailed placement,-7.3,-15.7,not timed (ideal clocks),,,,,ec9dc85 + middle and array bands at 0.44 + routability mode (run 012),8 threads; middle band 8 um wider
30,011-global-route-bands.rst,base,clock tree,+0.9,0,+14.3 (15 ps margin),,,,,ec9dc85 + bands at 0.44 (run 012),placement parasitics
31,011-global-route-bands.rst,base,global route,,,,0,,,,ec9dc85 + bands at 0.44 (run 012),overflow cleared within the first round; repair figures not recorded
32,008-first-full-pass.rst,base_eco,timing ECO on the routed database (stopped in detailed routing),+10.1 (placement estimate on changed nets),,+10.0,,"8,556 router markers after the first iteration",,,1d87035 with eco.tcl of 5f973e2,"401 cells added, 1,300 nets to route again; 4 threads, 27.9 GB"
33,011-global-route-bands.rst,base,global route (end of stage),-249.2,-8788.4,-55.4,0,,,,ec9dc85 + bands at 0.44 (run 012),after the stage's last reroute; -28.3 ps at the end of its repair
34,013-grid-and-second-repair.rst,base,second repair round (trial on run 012),-24.9,-53.3,+7.7,,,,,flow/pre_detail_route.tcl on run 012's global-route database,"57 slew nets, 125 hold buffers"
35,013-grid-and-second-repair.rst,base,detailed placement,-10.0,-43.8,not timed (ideal clocks),,,,,0ffa19f (RTL 022e80c),M7 and M5 straps every 5.4 um; bands at 0.44
36,013-grid-and-second-repair.rst,base,clock tree,-0.5,-0.5,+13.9 (15 ps margin),,,,78277,0ffa19f (RTL 022e80c),placement parasitics; insertion 349.8 ps mean and 396.8 ps at most; skew 99.5 ps
37,013-grid-and-second-repair.rst,base,global route,-126.3,-1739.3,-88.0,0,,,83094,0ffa19f (RTL 022e80c),"after the stage's reroute; -10.3 ps setup and -86.7 ps hold at the end of its repair; skew 247.1 ps"
38,013-grid-and-second-repair.rst,base,second repair round,-6.2,-6.2,+4.0,,,,,4adc9cd (flow/pre_detail_route.tcl),"192 s; 68 buffers, 476 resized, 132 hold buffers; detailed routing then started"
39,014-clock-routing-study.rst,base,clock tree and global route study,,,,0,,,,copies of run 013's databases,"M4-M7 held back by 10% and CTS buffers 30 um apart: clock 396.9 ps at most, skew 93.8 ps at global routing (flow settings: 616.6 ps, 272.6 ps)"
40,015-strip-blockage.rst,base,global placement (study),,,,,,,,df272b0 + a 50% partial blockage over the overflow strip (not committed),"strip 24 to 30% per 10 um bin (55% in run 013); wire length +8%"
41,020-egress-placement.rst,base,measurement on the clock-tree database; global placement trials,,,,,,,,"run 013's databases (RTL 022e80c); trials in a scratch folder, not committed","1,585 of 2,704 egress cells in the middle band (reply queue, credit counter, control at x 146-152 um); out_ready to skid entries 56.5 ps; port registers fixed at their pins: wire 328,740 -> 319,249 um, 1,658 egress cells in the strip; a strip region diverged (GPL-0305)"
42,018-b0-work-list.rst,base (run 008's final database),measurement with the B0 figures (no flow stage),-355.5,-3323.7,"-79.0 (FF, 10 ps uncertainty)",,,,,eco/b0_work_list.tcl on run 008 (RTL 85a107c),"96 FF hold endpoints below 0 (48 new), none in the array band; 8,857 data pins at 90-120 ps at SS on 1,421 nets (2,713 in the array band); 36 clock pins at 91-119 ps"
43,019-b0-checks.rst,base (run 008's final database),"B0 checks without a B0 database, and A0's views (no flow stage)",,,,,,,,eco/check_macros_grid.tcl and flow/views.tcl on run 008 (RTL 85a107c),"the SRAM and grid comparison passes on the database against itself and fails with one M7 strap or one SRAM moved; signoff validate, lock and --early pass on lanner_pifo_b0; A0's views built in 4.5 min"
44,017-eco-incremental.rst,base_eco,timing ECO on the routed database (stopped in the first detailed-route iteration),+10.1 (placement estimate on changed nets),0,+10.0,57 (increment only),,,,7f4d2a9 on run 008's routed database,"403 cells added, 2 removed, 181 resized (92 VT swaps kept in place), 59 existing cells moved (0.06%); 1053 nets rerouted, 851 with new guides; first iteration 14.2 GB at 10%, stopped at 16.3 GB for memory"
45,016-strip-and-bank-pairs.rst,base,global placement and global route (study),,,,0,,,,"01a7bd3's floorplan, env switches in a study checkout","variant b (facing pairs, strip at 75%): strip 38 to 45% per bin, HPWL 339.5 mm, global-route wire 597.3 mm (run 013: 326.2 and 569.3 mm); variant a (strip only): 353.6 and 617.3 mm"
46,016-strip-and-bank-pairs.rst,base,clock tree,-11.0,-279.8,+14.4 (15 ps margin),,,10325.8,78687,01a7bd3 (RTL 022e80c),"placement parasitics; insertion 410.6 ps at most, skew 100.2 ps; SLVT 23.2%, hold buffers 2.70%"
47,016-strip-and-bank-pairs.rst,base,global route,-9.0,,+3.1,0,,10406.8,79575,01a7bd3,"13 min; 722.4 mm; insertion 424.1 ps, skew 98.7 ps with global routes; second round before detailed routing +1.8 ps setup"
48,016-strip-and-bank-pairs.rst,base,final,-9.06,-19.66,0 violations,,0,10407.2,79581,01a7bd3,"no router marker after 17 iterations (1 h 42 min, 32.2 GB); 583.8 mm, 919,308 vias"
49,016-strip-and-bank-pairs.rst,base,whole sign-off run,-9.1,-19.7,+3.6,,0,10407,,5d6fb35 (flow 01a7bd3),"SIGNOFF FAIL: 24 passed; ir and clocks pass (pending rows removed); slack and electrical open (652 slew pins at SS); IR 2.67%/2.09%; 101.34 mW"
50,016-strip-and-bank-pairs.rst,base_eco,timing ECO (detailed route unfinished),+11.1,,+5.4,,,,,9c668b4,"repair on sign-off's SPEF: 202 cells added, 58 resized, 18 moved (0.02%), 498 nets to route; detailed route restarted twice on DRT-1231, 4,584 markers after the third iteration of its last attempt"
51,018-b0-work-list.rst,base (run 016's final database),measurement with the B0 figures (no flow stage),-9.1,-19.7,"-1.4 (FF, 10 ps uncertainty)",,,,,cecf5b8 (eco/b0_work_list.tcl on run 016),"1 FF hold endpoint below 0 and 2 within 5 ps; 12,610 data pins at 90-120 ps at SS on 1,813 nets (6,474 in the array band); no clock pin over 90 ps"
52,021-eco-full-reroute.rst,base_eco,timing ECO with every data net routed again (flow's extraction),+1.35,0,+6.07,,0 (router),,,62cc31f,"run 016's database, sign-off's SPEF; 202 cells added, 58 resized, 18 moved (0.02%); 79,153 nets routed on kept guides, clock nets kept; 14 iterations, 2 h 22 min, 30.4 GB at 12 threads; the extraction before writing dropped the patches"
53,021-eco-full-reroute.rst,base_eco,whole sign-off run,+1.4,0,+6.6,,"fail (25,017 min-area and 8,090 corner-spacing markers; V1.M2.EN.2 17,435)",10424,,18fe3f9 (flow 62cc31f),"SIGNOFF FAIL: 23 passed; routing, drc, lvs fail (patches lost), slack fails only on its pending row; electrical 138 pins at SS (38 on two constant nets in array block 0, worst 407.2 ps)"
54,021-eco-full-reroute.rst,base_eco (copy),threshold-voltage swap trial (no flow stage),+6.45,0,+6.07,,,,,715ce66 (flow/eco_swap.tcl),"sign-off's SPEF; 163 drivers swapped; 40 pins over 120 ps at SS left (two constant nets, one overflow net at 148 ps)"
55,021-eco-full-reroute.rst,base_eco,route of the whole database with every wire kept (stopped),,,,,,,,script outside the flow,"DRT-1231 at an SE pin after 3 minutes, incremental mode"
56,021-eco-full-reroute.rst,base_eco2,second ECO round (stopped),+1.35 before,,,,,,,715ce66,"constant trees to tie cells, 10% slew margin; 2,063 nets in the incremental mode; 1,749,012 markers at 60% of the first iteration"
57,021-eco-full-reroute.rst,base_eco,ECO edit step at the current scripts,+10.76,0,+5.42,,,,,90c606a,"run 016's database; 168 tie cells for 19 constant-tree cells; 791 added, 19 removed, 331 resized, 122 moved (0.14%); 2,260 nets to route; not routed"
58,021-eco-full-reroute.rst,base_eco,ECO route with all changes (stopped unfinished),+10.76 before the route,,+5.42 before the route,,72 router markers after the 7th iteration,,,d3c613f,"every signal net routed again (80,644), 12 threads; 34,247, 9,016, 8,017, 1,131, 395, 181, 72 markers; 83 min to that point"
59,022-eco-route-and-swaps.rst,base_eco,ECO route with all changes (flow's extraction),-40.36,-170.61,+4.68,,0 (router),,,ba7d51f,"run 016's database, edit step of run 021's record; every signal net routed again (80,644); 17 iterations, 2 h 10 min, 30.6 GB at 12 threads"
60,022-eco-route-and-swaps.rst,base_eco,whole sign-off run after the slew swaps,-14.5,-86.9,+4.7,,pass,10467,80353,ba7d51f,"SIGNOFF FAIL: 24 passed; routing, drc, lvs pass (only their pending rows failed); setup 8 endpoints; 2 slew pins at SS (126.7 ps); IR 2.68%; 101.35 mW"
61,022-eco-route-and-swaps.rst,base_eco,setup swaps (flow/eco_swap.tcl),+8.30,0,+4.68,,,,,5aadb01,"46 cells one flavour faster on the 8 paths under 5 ps, none taken back for hold; sign-off's timing +8.3 / +4.7 ps"
62,022-eco-route-and-swaps.rst,base_eco2,second ECO round with repair_design 10% under the limit (stopped),+8.30 before,,+4.68 before,,526 router markers after 30 iterations,,,5aadb01,"111 buffers in 67 nets; 713 nets in the incremental mode with the scan-enable nets; DRT-1231 at a scan-in pin once; stopped"
63,022-eco-route-and-swaps.rst,base_eco2,second ECO round with one driver upsized (killed),+8.30 before,,+4.68 before,,488 router markers in the 2nd iteration,,,working tree after 5aadb01,"BUFx4f -> BUFx5 SLVT, 2 nets; DRT-1231 at an SE pin once; killed for lack of memory beside a sign-off run"
64,023-eco-second-round.rst,base_eco2,second round with held wires (11 nets routed),+8.29,0,+4.68,,0 (router),,,79186ab and working tree,"BUFx4f -> BUFx6f, AND3x2 -> AND3x4, AND4x1 -> AND4x2; 80,633 nets held; 5 min; slew 116.1 ps on the flow's extraction"
65,023-eco-second-round.rst,base_eco2,whole sign-off run on the held route,+8.3,,+4.7,,"2 corner-spacing faults (routing)",10468,,54e71e5 working tree,"SIGNOFF FAIL: 27 passed; routing failed on corner spacing between a routed net and held wires; electrical passed"
66,023-eco-second-round.rst,base_eco2,second round routing every signal net,+7.17,0,+5.75,,1 router marker (short on M3 with VDD),,,54e71e5,"80,644 nets; 31 iterations, 2 h 18 min, 29.8 GB; the last 11 iterations kept the one marker"
67,023-eco-second-round.rst,base_eco2,mend of the short with held wires (stopped),,,,,"1 marker (net alone); 1,546 after 3 iterations (162 nets)",,,working tree after 54e71e5,"flow/eco_mend.tcl and flow/eco_route_held.tcl; neither cleared the short"
68,023-eco-second-round.rst,base_eco,whole sign-off run on A0's final database (first round with one driver upsized in place),+8.3,,+4.7,,pass,10467,80353,54e71e5 working tree,"SIGNOFF OPEN: 27 passed; open: electrical (2 pins, 126.9 ps); routing, DRC and LVS pass with the in-place BUFx5; IR 2.68%; 101.35 mW"
69,024-held-route-check.rst,base_eco2,mend of the full route's short (three ways),,,,,"the same short; then 2 spacing markers against VSS; then 2 shorts against held wires",,,working tree after 3a548c1,"net alone among held wires: wider guides, a keep-out over the landing, keep-outs over every supply shape near it"
70,024-held-route-check.rst,base_eco2,second round with held wires and the rule check around its 11 nets,+8.29,0,+4.68,,"0 (router); 2 corner-spacing (flow/eco_route_check.tcl)",,,working tree after 3a548c1,"both on u_overflow/_22810_, where run 023's sign-off found them; 4 min route, 2 min check"
71,024-held-route-check.rst,base_eco2,mend of the check's markers,+8.29,0,+4.68,,0 (router and check),10468,80353,working tree after 3a548c1,"_22810_ routed again with 11 keep-outs; no swap or upsize needed"
72,024-held-route-check.rst,base_eco2,whole sign-off run on A0's final database,+8.4,,+4.7,,pass,10468,80353,6252dac,"SIGNOFF PASS: 28 passed; slew 116.1 ps at SS; IR 2.68% (estimate); 101.35 mW (estimate)"
73,026-b0-held-route.rst,base_eco2_b0,route of every data net (B0_ROUTE=data),,,,,"15 markers on 5 clock nets; 75,742 nets left without a wire",,,60b2fcb working tree,"the edit's incremental global route guided only 8,510 nets (A0's held nets had no guides); 40 min; logs lost with the machine"
74,026-b0-held-route.rst,base_eco2_b0,edit on the guided database (eco/b0_guides.tcl),+8.39,,-0.32,,,,,60b2fcb working tree,"figures before the repair; 2,338 added, 2,081 resized, 751 moved of 84,941 (0.88%); 80,644 nets guided in 38 s"
75,026-b0-held-route.rst,base_eco2_b0,"held route of 8,790 nets and whole-die check",,,,,"402 (router); 2,812 (eco/b0_route_check.tcl)",,,60b2fcb working tree,"74,192 nets held; 36 min, 26 GB; 137 router markers in the overflow strip"
76,026-b0-held-route.rst,base_eco2_b0,"mend of 3,832 nets",,,,,not finished,,,60b2fcb working tree,"first route stopped with DRT-0155 (M8 guide); second cut off when the machine was replaced"
77,026-b0-held-route.rst,base_b0,edit trials on the flow's routed database,+5.17,,+5.19,,,,,13e9e78,"figures at the end of the repair with swaps at 81 ps first: 5,520 nets to route, 392 moved (0.47%); no swaps: 10,477 nets, 916 moved; 2 threads"
78,027-rebuild.rst,base_eco2,rebuild of A0 from an empty build folder (make eco2),+8.39,0,+4.68,0,0 (router and checks),10468,80353,60b2fcb,"4 h 26 min at 12 threads; every stage's figures equal runs 016, 022 and 024"
79,027-rebuild.rst,base_eco2,whole sign-off run on the rebuilt database,+8.4,,+4.7,,pass,10468,80353,fc0a3da,"SIGNOFF PASS: 28 passed; runs/signoff.csv unchanged; own checks as run 024"
80,026-b0-held-route.rst,base_eco2_b0,edit with swaps first on the rebuilt A0 database,+5.18,,+5.02,,,,,fc0a3da,"figures at the end of the repair; 829 added, 710 resized, 224 moved of 84,941 (0.26%), 3,364 nets to route; 2,342 swaps and 98 stronger cells in place before it"
81,026-b0-held-route.rst,base_eco2_b0,"held route of 3,675 nets and whole-die check",-77.00,-118.90,+1.03,,"173 (router); 1,339 (eco/b0_route_check.tcl)",,,b47343e,"77,798 nets held; 27 min; flow's extraction after the route; 50 router markers in the overflow strip; the mend of 1,841 nets (75 clock nets among them) did not finish"
82,028-b0-data-route.rst,base_eco2_b0,route of every data net with the clock wires kept,-68.80,-92.63,+2.06,,0,,,169752e,"80,772 nets to route; markers 36,862 ... 0 in 14 iterations, 81 min, 12 threads; flow's extraction with B0's SDC"
83,028-b0-data-route.rst,base_eco2_b0,swaps after the route,+6.40,0.00,+2.06,,0,,,169752e,"108 slew swaps, 13 stronger drivers in place, 119 setup swaps, none taken back"
84,028-b0-data-route.rst,base_eco2_b0,whole sign-off run (lanner_pifo_b0),+6.4,,+2.1,,pass,10544,80353,169752e,"SIGNOFF FAIL: 28 passed; failed electrical (84 pins over 90 ps at SS, worst 119.5 ps) and record (no row yet); frozen: 829 added, 2,639 resized, 224 moved (0.279% of A0), 66,018 nets rerouted"
85,028-b0-data-route.rst,base_eco2,second ECO round rebuilt after the stamp fix,+8.39,,+4.68,,0,,,0d7f12c,"6_final.odb SHA-256 equal to run 027's (2893b275726095ae...); same two corner-spacing faults and mend"
86,029-release-a0.rst,base_eco2,A0 rebuilt from an empty folder by make signoff,+8.39,0.00,+4.68,0,0,,,60c6268,"4 h 0 min at 12 threads; every stage's figures equal to run 027; 6_final.odb SHA-256 2893b275726095ae... as run 027's"
87,029-release-a0.rst,base_eco2,A0's release lines of make signoff,+8.394,,+4.684,,pass,10468,80353,60c6268,"SIGNOFF PASS 27 passed (lock not applicable in a clone outside the project's folder; signoff lock passes in the checkout); scan, four-state and floorplan checks pass; check_layout fails on the two clock aims only"
88,029-release-a0.rst,base_eco2_b0_1,B0 first round's edit,+8.38,0.00,-0.26,,,,,96f47b2,"829 added, 710 resized, 224 moved of 84,941 (0.26%), 3,364 nets; as runs 026 and 028; the route of 80,772 data nets did not end within the run"
89,029-release-a0.rst,scratch,trial of B0's second-round edit on A0's final database,+8.42,,+4.68,,,,,96f47b2,"flow/eco2.tcl at 90 ps, edit only: 1,953 drivers over 85.5 ps, 1,838 upsized, 115 with no stronger cell; 694 moved (0.82%), 5,370 nets to route"
90,029-release-a0.rst,base_eco2,make views-a0 on the rebuilt database,,,,,,,,96f47b2,"all ten views; out_valid clock-to-output 449.9 ps in the SS Liberty, 261.9 ps in the FF one"
91,030-b0-second-round.rst,base_eco2_b0_1,B0 first round: route of every data net and swaps,+6.40,0.00,+2.06,,0,,,96f47b2,"route markers 36,862 to 0 in 14 iterations (89 min); setup -68.80 after the route; as run 028"
92,030-b0-second-round.rst,base_eco2_b0,B0 second round: edit and held route,+6.39,,+2.13,,105,,,96f47b2,"45 of 56 drivers over 85.5 ps upsized, 11 with no stronger cell; 206 nets routed among held wires, 2 router markers; the window check found 105 markers (82 corner spacing); 19 pins over 90 ps on 6 nets before the mend"
93,030-b0-second-round.rst,scratch,trial of the second-round edit on sign-off's extraction at 85.5 ps,+6.40,,+2.06,,,,,3d51f50,"56 drivers over, 45 upsized, 21 moved, 166 nets: as on the flow's own SPEF"
94,030-b0-second-round.rst,scratch,trial of the second-round edit on sign-off's extraction at 81.0 ps,+6.40,,-1.85,,,,,3d51f50,"298 drivers over, 267 upsized, 31 with no stronger cell, 105 moved (0.12%), 977 nets; hold before any repair"
95,030-b0-second-round.rst,base_eco2_b0,B0 second round: first pass of the mend,,,,,26 (router),,,3d51f50,"61 nets routed again among held wires with widened guides and keep-outs: markers 1,042 to 26 in 14 iterations (82 min); stopped in the 15th, not converging"
96,031-b0-fixed-hold.rst,base_eco2_b0,B0 second round: edit and held route of flow/eco_route_held.tcl,,,-3.13,,38 (router),,,0dd8eda,"56 drivers over 85.5 ps: 45 upsized, 11 buffered; 188 nets; the special-net hold route stopped after 7 iterations at 38 markers; hold is the edit's estimate"
97,031-b0-fixed-hold.rst,base_eco2_b0,B0 second round: route with wires held by wire type FIXED (first edit),+6.39,0.00,+2.02,,3 (check),,,0dd8eda,"217 nets among 81,267 held: router markers 990 to 0 in 18 iterations (37 min); window check of 133 of 217 nets: 3 shorts on M2 at moved or new cells; 14 pins over 90 ps on one buffered net, worst 111.6 ps (scratch slew)"
98,031-b0-fixed-hold.rst,base_eco2_b0,B0 second round: edit with the buffer measured on the driver's extracted wire; route; mend; swaps,+6.39,0.00,+2.02,,0,,,2d54e82,"45 upsized, 10 buffered, 1 left (BUFx16f at 86.9 ps); 10 added, 21 moved (0.02%); route of 216 nets 967 to 0 in 18 iterations (35 min); tile check 1 short; one mend pass of 5 nets 13 to 0; no pin over 90 ps on the flow's extraction"
99,031-b0-fixed-hold.rst,base_eco2_b0,make views-b0,,,,,,,,2d54e82,"all ten views; out_valid clock-to-output 431.6 ps in the SS Liberty and 255.6 ps in the FF one at the tables' smallest load"
100,031-b0-fixed-hold.rst,base_eco2 and base_eco2_b0,make signoff (release run) at 2d54e82,+6.39,,+2.02,,0,10546.5,81192,2d54e82,"A0 SIGNOFF PASS (28 passed); B0 SIGNOFF FAIL (28 passed): electrical failed only on its signoff/pending row, no pin over 90 ps; own checks as in row 101"
101,031-b0-fixed-hold.rst,base_eco2 and base_eco2_b0,make signoff (release 1.0's release run) at 5a4413b,+6.39,,+2.02,,0,10546.5,81192,5a4413b,"A0 SIGNOFF PASS (28 passed), B0 SIGNOFF PASS (29 passed); B0 worst slew 87.06 ps at SS; 240 cells moved (0.299%); check-layout fails on both on the clock aims (B0 391.1 ps insertion, 90.4 ps skew); every other own check passes; figures for B0 in columns 5 to 11"
102,032-order-fixes.rst,base,synthesis of the per-flow order fixes,,,,,,,66440 (8d9723d); 67074 (0ccacac),8d9723d and 0ccacac,"11,538.8 um2 with the SRAMs, 44.9% of the frozen core; at 0ccacac 11,613.2 um2, 45.2%"
103,032-order-fixes.rst,base,placement (stopped at the clock tree),-57.9,-8226.2,,,,,,8d9723d,"floor compared with the new base after both multiplexers: u_overflow/floor_q[29] worst from -535.7 ps, 355 endpoints left after repair"
104,032-order-fixes.rst,base,placement,-1.3,,,,,,72410,0ccacac,"step back lowers the low list's minimum instead; one endpoint left, an SRAM wmask_in with the derated 55 ps setup"
105,032-order-fixes.rst,base,clock tree,-5.30,-23.42,+13.97,,,,,0ccacac,"placement parasitics; scan_en's hold timed after the tree"
106,032-order-fixes.rst,base,global route,-2.12,-2.32,0 violations,0,,,79546,0ccacac,"720,665 um of wire (run 016: 722,436 um and -9.0 ps)"
107,032-order-fixes.rst,base,detailed route and final,-12.15,-21.05,0 violations,,0 (router),,,0ccacac,"14 iterations, 1 h 21 min, 31.1 GB at 12 threads (release 1.0: -9.06 ps)"
108,032-order-fixes.rst,base_eco,first ECO round: edit on sign-off's extraction,+10.47,0,+5.21,,,,,0ccacac,"775 added, 19 removed, 294 resized, 98 moved of 84,140 (0.12%); 2,106 nets to route"
109,032-order-fixes.rst,base_eco,first ECO round: route of every signal net and swaps,+6.98,0.00,+5.57,,0 (router),,,0ccacac,"13 iterations, 33,276 to 0 markers; swaps from -35.23 ps: 16 for slew, 93 for setup"
110,032-order-fixes.rst,base_eco2,second ECO round (upsizing only),+6.98,0.00,+5.57,,0,,,0ccacac,"2 drivers over 114 ps: 1 BUFx3, 1 HB1xp67 with no stronger cell of its kind; held route and mend closed"
111,032-order-fixes.rst,base_eco2,whole sign-off run,+6.976,,+5.571,,pass,10460,,b4be91b,"SIGNOFF FAIL: 26 passed; electrical (HB1xp67 load at 161.1 ps at SS) and clocks (19 clock pins over 60 ps at TT, worst 73.07 ps, one BUFx12 20 um from its flip-flops); 101.73 mW (estimate); 40,852 timed endpoints"
112,032-order-fixes.rst,base_eco2,second ECO round again: moved clock buffers and the HB1xp67 as a BUFx2,+6.98,,+5.57,,19 (check),,,af6645d,"8 nets; held route 159 to 7 or 8 markers, not converging after 25 iterations; window check 19 markers on 3 nets; mend pass 1 stuck at 15 for 21 iterations, pass 2 stopped with DRT-0155 (guide on M8); no final database"
113,033-a0-second-round.rst,base_eco2,"second ECO round: route with wires held by wire type (first try, stopped)",+6.98,,+5.57,,34 (router),,,7bd4371 working tree,"8 nets; markers 233, 65, 39, 34, 34 in five iterations; the moved clock buffers sit under held wires"
114,033-a0-second-round.rst,base_eco2,"second ECO round: held route with the nets over changed cells, and its mend (stopped)",,,,,3 (router); 6 (check),,,6e5df23 working tree,"42 nets (34 over the 4 changed cells); 30 iterations, 1 h 19 min; parent net of the moved link_group[5] buffer inside an SRAM's east edge on M4; mend of 68 nets 1,182 to 55 markers in 7 iterations, stopped"
115,033-a0-second-round.rst,base_eco2,second ECO round: route of every signal net and swaps,+5.71,0.00,+3.84,,0 (router),,,6e5df23,"80,566 nets; 33,452 to 0 markers in 13 iterations, 1 h 21 min, 30.4 GB at 12 threads; 585,249 um; swaps: 2 flavours, 1 INVx2"
116,033-a0-second-round.rst,base_eco2,whole sign-off run,+5.706,,+3.838,,pass,10460.1,,6e5df23,"SIGNOFF PASS: 28 passed; worst data transition 116.6 ps at SS; clock pins at most 50.46 ps at TT; port skew 27.7 ps; IR 2.53%; 101.73 mW (estimate); 40,852 endpoints"
117,033-a0-second-round.rst,base_eco2,own checks on the final database,,,,,,,,6e5df23,"scan and four-state pass; floorplan faults held within their rows (bands 51.1% against 44.2%, 355 cells); check-layout fails on the clock aims (392.3 ps, 94.7 ps)"
118,033-a0-second-round.rst,views_a0,make views-a0,,,,,,,,6e5df23,"ten views; scan_en arcs to clk: setup 281.4/269.1 ps and hold 98.0/110.2 ps at SS, setup 159.2/166.8 ps and hold 59.4/61.0 ps at FF"
119,034-step-back-edge.rst,base,"clock tree, edge adders of a6f4464 (stopped)",-71.61,,,,,,,a6f4464,"start of the tree's repair, u_overflow/last_edge[20] (StTNS -2982.8 ps, 380 endpoints); the two edge adders shared behind the spill/descriptor select; with ideal clocks after placement the path was +6.4 ps at 1,047.7 ps"
120,034-step-back-edge.rst,base,"synthesis and global placement, step growth 1.03 (stopped)",,,,,,11528.6,66409,00d5878,"44.8% of the frozen core; global placement blew up after overflow 0.20 (349,007 um at iteration 640 to 3,592,911 um at 768, no error); detailed placement's repair started at -4,132 ps, 7,066 endpoints"
121,034-step-back-edge.rst,base,"global route, SRAM clock buffers on the nearest leaf's parent net (stopped)",-68.74,-1773.24,-28.14,0,,,,e341227,"placement -28.76 ps; tree -6.83 ps, TNS -90.73 ps; bank 3 read clock 483.6 ps at SS, 316.0 ps at FF; hold at its raddr_in[5] from in_data[62] not repaired at FF; a scratch ECO-style repair reached setup +10.15 ps, hold still -28.2 ps"
122,034-step-back-edge.rst,base,"clock tree, SRAM buffers on the nearest driver's net",-2.92,-6.78,+13.36,,,,,27fc6be,"flow-state SRAM read clocks at 396 to 415 ps at SS on placement parasitics"
123,034-step-back-edge.rst,base,global route,-12.55,-522.05,+12.95,0,,,,27fc6be,"713,589 um; hold margin of 15 ps not reached everywhere (RSZ-0064), no hold violation"
124,034-step-back-edge.rst,base,"detailed route (stopped, not converging)",,,,,155 (router),,,27fc6be,"27,707, 9,656, 8,762, 2,185, 1,588, 1,217, 1,003, 779, 708, 624, 504, 383, 317, 210, 170, 146, 137, 155 in 18 iterations (about 3 h 5 min, 30.1 GB peak at 12 threads); markers at iteration 10 all within x 60 to 80 um, y 12 to 24 um, between overflow banks 4 and 5, where cells fill 64% of the area"
125,035-link-table-route.rst,base,"global route, channel density limit and mux padding (first try)",-32.39,-2016.6,-12.49,0,,,,05bac63,"754,051 um; placement repair -17.16 ps; tree -24.12 ps, TNS -2,015.36 ps, hold +14.41 ps, 1,339 hold buffers; link table moved into the south of the west band, 64 to 77% cell density there"
126,035-link-table-route.rst,base,"detailed route, first try (stopped)",,,,,709 (router),,,05bac63,"34,644, 10,263, 9,150, 2,122, 1,200, 961, 897, 709 in 8 iterations; 820 of the 961 markers of iteration 5 in x 30 to 50 um, y 10 to 20 um; repair before the route -11.22 ps, hold +15.0 ps"
127,035-link-table-route.rst,base,"global route, one site of padding in global placement (third try)",-18.70,-535.5,-9.06,0,,,,fc1912e,"813,055 um; placement repair +0.65 ps; tree -13.24 ps, TNS -285.58 ps, hold +13.11 ps, 3,086 hold buffers by the repair's count (3,110 hold-buffer instances in the tree's database, run 036); mux window 55% after detailed placement (run 034: 61%); floorplan check at global placement within its rows (41.9% against 34.0%, 83 cells)"
128,035-link-table-route.rst,base,"detailed route and final report, third try",-32.11,-697.15,+1.22,,0 (router),,,fc1912e,"34,828, 9,251, 7,941, 1,234, 568, 347, 201, 117, 87, 53, 37, 32, 32, 1, 0 in 15 iterations (1 h 29 min with the repair before it, 32.1 GB at 12 threads); 664,055 um; repair before the route -10.13 ps, hold +14.92 ps; worst path u_overflow/fetch_chunk_q[0] to bucket[2].front_link_q[4]; flow's own extraction; design area 14,137 um2 with the SRAMs, 55% of the core"
129,035-link-table-route.rst,base_eco,"first ECO round, edit on sign-off's extraction",+10.01,,+5.40,,,,,fc1912e,"from -32.11 ps; 697 cells added, 19 removed, 91 of 86,899 moved (0.10%); the round's route had 35,698 and 9,542 markers after two iterations and had not finished"
130,036-a0-eco-rounds.rst,base_eco,"first ECO round, route of every signal net and swaps",+7.16,0.00,+1.79,,0 (router),,,c79a9a5,"sign-off's extraction; 35,698, 9,542, 8,188, 1,275, 675, 347, 216, 161, 87, 83, 49, 13, 8, 6, 6, 6, 0 in 17 iterations (1 h 36 min, 30.1 GB at 12 threads), 664,661 um; -25.18 ps after the route; 98 slew swaps, 25 upsized in place, 194 setup swaps; 14,189 um2 with the SRAMs"
131,036-a0-eco-rounds.rst,base_eco2,"second ECO round, edit",+7.16,,+5.11,,,,,c79a9a5,"33 drivers upsized, 35 of 87,577 cells moved, 14 clock buffers moved towards their sinks (11 in the link groups); 443 nets over changed cells routed again; hold judged on estimated wires for the moved nets"
132,036-a0-eco-rounds.rst,base_eco2,"second ECO round, route of every signal net and swaps",+5.37,0.00,-41.93,,0 (router),,,c79a9a5,"35,416 ... 4, 4, 4, 0 in 28 iterations (2 h 36 min, 30.2 GB at 12 threads), 662,575 um; hold -44.37 ps after the route; 36 hold violations in the flow's report, 35 endpoints and TNS -528.09 ps in a scratch STA, 33 of them in u_overflow/link_group[1] to [7]; not signed off"
133,036-a0-eco-rounds.rst,base,"sign-off's timing group on run 035's routed database (--only timing, not recorded)",-32.11,,-40.10,,,,,c79a9a5,"hold at FF, in_data[60] to u_flow_state/bank[1] SRAM raddr_in, 117 endpoints; clock-pin slew at TT 241.79 ps, 88 of 7,621 over 60 ps (link-table gated trees); port-register skew at SS 74.29 ps, 91 of 307 over 55.6 ps; 660 pins over 120 ps at SS"
134,036-a0-eco-rounds.rst,base_eco,"sign-off's timing group on the first ECO round's database (--only timing, not recorded)",+7.16,,-38.32,,,,,c79a9a5,"hold at FF, in_data[60] to u_flow_state/bank[1] SRAM raddr_in, 118 endpoints (the flow's reading +1.79 ps); clock-pin slew at TT 238.61 ps, 86 of 7,621 over; port-register skew at SS 69.52 ps, 95 of 307 over; 114 pins over 120 ps at SS"
135,037-cluster-diameter.rst,base,"clock tree, sinks clustered within 20 um",-8.53,-169.58,+13.89,,,,,2d302a7 (with 07c8e77),"placement parasitics; 623 clock buffers created (run 035: 881)"
136,037-cluster-diameter.rst,base,"global route (stopped there)",-24.71,-856.93,,0,,,,2d302a7 (with 07c8e77),"804,731 um; no hold violation in the flow's report; scratch STA on global-route parasitics: 125 of 7,621 flop clock pins over 57 ps at SS, worst 199.9 ps (link_group[3]); run 035's global route: 123, worst 230.4 ps; setting reverted"
137,038-gated-trees.rst,base,"global route, rebuilt from an empty folder (the tree of run 035)",-25.80,-647.38,,0,,,,fb9283a,"813,055 um as in run 035; synthesis to placement 17 min at 12 threads; make clock-report: 123 of 7,621 flop clock pins over 57 ps at SS (worst 230.4 ps, link_group[4].link[75]), 103 of 9,173 clock-net inputs over 90 ps (worst 234.9 ps, clkbuf_leaf_14_clk/A), port registers within 56.1 ps of their mean (state_word[7]); setup from 5_global_route.rpt"
138,038-gated-trees.rst,scratch,"global route, try a: k-means leaves moved freely (3 threads)",,,,,,,,fb9283a (scratch),"28 flop clock pins over 57 ps (worst 72.1 ps), port registers within 57.1 ps; a leaf input of link group 4 at 363.1 ps, its parent net spanning x 8.8 to 126.5 um"
139,038-gated-trees.rst,scratch,"global route, try b: gated trees built anew by halving (12 threads)",-53.62,-2834.98,,,,,,fb9283a (scratch),"799,445 um; 1 flop clock pin over 57 ps (57.3 ps); port registers within 81.9 ps; tree step -23.03 ps, TNS -1,737.38 ps, 3,416 hold buffers"
140,038-gated-trees.rst,scratch,"global route, try d: nearest leaf, leaf buffers moved 15 um at most (12 threads)",-24.51,-1018.87,,,,,,fb9283a (scratch),"797,941 um; 53 flop clock pins over 57 ps (worst 159.7 ps); tree step -4.96 ps, TNS -36.33 ps, 3,035 hold buffers"
141,038-gated-trees.rst,scratch,"global route, try e: d and one SRAM on each tap net (3 threads)",-27.19,-919.48,,,,,,fb9283a (scratch),"802,128 um; 67 flop clock pins over 57 ps (worst 95.3 ps); 23 clock-net inputs over 90 ps (244.0 ps); port registers within 58.7 ps"
142,038-gated-trees.rst,scratch,"global route, try f: builder's buffers wired again level by level, e's SRAM change (12 threads)",-25.45,-4614.83,,,,,,fb9283a (scratch),"805,990 um; 1 flop clock pin over 57 ps (58.5 ps); 21 clock-net inputs over 90 ps (236.6 ps); port registers within 85.5 ps; tree step -21.32 ps, TNS -1,986.50 ps, 3,693 hold buffers"
143,038-gated-trees.rst,scratch,"global route, try i: f without the SRAM change, top buffer beside the gate (11 threads)",-52.85,-2648.90,,,,,,e1d37d1 (scratch copy),"797,290 um; no flop clock pin over 57 ps; 21 clock-net inputs over 90 ps (198.9 ps, link group 5); port registers within 42.2 ps (state_word[7] 427.9 ps); tree step -10.62 ps, TNS -280.33 ps, hold +14.08 ps, 3,661 hold buffers"
144,038-gated-trees.rst,scratch,"clock tree, try j: i with macro clustering 2 within 20 um (4 threads, stopped)",-22.70,-1039.53,+14.12,,,,,e1d37d1 (scratch copy),"3,844 hold buffers; the gates' tree got two levels (32 sinks after clustering); try c (size 1 within 10 um) stopped with signal 11 in writeClockNetsToDb"
145,039-a0-gated-trees.rst,base,"clock tree, gated trees of at most 200 flops wired again by place",-10.62,-280.33,+14.08,,,,,e1d37d1,"51 trees, 174 dummy loads removed, widest leaf 79.7 um to 36.6 um; rebuilt trees' flops 2.2 ps later on average (placement parasitics); 3,661 hold buffers by the repair's count; as try i of run 038"
146,039-a0-gated-trees.rst,base,global route,-52.85,-2648.90,-24.18,0,,,,e1d37d1,"797,290 um; worst hold path from 5_global_route.rpt (link_group[4] to link_group[5]), RSZ-0064 left; make clock-report: no flop clock pin over 57 ps, 21 clock-net inputs over 90 ps (198.9 ps), port registers within 42.2 ps of their mean; detailed route running at this record"
