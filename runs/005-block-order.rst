005: Ordering the array blocks by regions
=========================================

Run 004 placed the array folded: the head block (block 0) and the tail block (block 5) both at
the west edge of the band, blocks 2 and 3 at its east edge, and the egress spread from
x = 55 um to the east edge (cell x positions, 10th, 50th and 90th percentile):

============ ======== ======== ========
cells        x10 (um) x50 (um) x90 (um)
============ ======== ======== ========
block 0      144.9    153.0    161.7
block 1      163.0    171.5    179.8
block 2      182.2    191.9    201.4
block 3      183.5    196.1    203.1
block 4      167.1    175.8    189.9
block 5      144.9    153.5    162.5
egress       55.5     136.2    223.2
============ ======== ======== ========

The head's strongest nets run west, to the insert unit, the rank unit's virtual time and the
configuration counters, and only the output register's bits pull it east, so wire length
alone folds the list.

We then gave each block a slice of the band as its own region, tail to the west and head to
the east, and the egress a region along the east edge. Global placement failed::

    [INFO GPL-0014] Region name: array_block_1_cells.
    [INFO GPL-0019] Utilization:                    88.897 %
    [INFO GPL-0014] Region name: egress_cells.
    [INFO GPL-0019] Utilization:                  -112.282 %
    [ERROR GPL-0307] RePlAce divergence detected: ...

Each 13.5 um slice of 1,550 um2 was given 727 um2 of free area, and the egress strip a negative
one, so the placer's bookkeeping of free area breaks down for narrow regions side by side.
The single array region of run 004 is back. The fold and the spread egress stay open: the
array's timing met the placement goal folded, but the plan's order (tail west, head east
beside ``out_*``) is not what the layout shows, and the floorplan check fails on the egress
cells in the array band.
