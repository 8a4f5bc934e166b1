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
