001: Array depth from trial synthesis
=====================================

The first full synthesis of the RTL at its default depth of 64 gave 66,646 cells, where the plan
expected 25,000 to 30,000 (about 330 cells an entry plus 5,000 to 8,000 elsewhere). We then
synthesized at the smallest depth the specification accepts, 48, by passing the parameter from
``flow/config.mk`` (``make synth DEPTH=48``). Counts are of standard cells in the synthesized
netlist (``1_synth.odb``), with buffers and tie cells left out and the twelve SRAMs not counted.

====== ============ ========= ======= ========== ================== ==========
DEPTH  counted      all cells buffers inverters cell area (um2)    flops
====== ============ ========= ======= ========== ================== ==========
64     66,646       75,117    8,466   7,882      9,304.2            8,719
48     58,647       65,939    7,287   6,732      8,121.7            7,547
====== ============ ========= ======= ========== ================== ==========

Both runs used commit 0bce65b of the RTL and the synthesis settings of ``flow/config.mk``
(LVT first, no adder map, ``-noabc``, every module kept). Each block of eight entries costs
about 4,000 counted cells and 590 um2. The other units hold about 39,000 cells with their
buffers, more than half of them in the overflow unit (21,300 cells and 2,490 um2, its chunk
lists being flops), and they do not change with the depth.

Yosys' own report (``synth_stat.txt``) gives the cells by module at depth 64:

==================== ======= ===========
module               cells   area (um2)
==================== ======= ===========
pifo_array           36,154  4,682
pifo_overflow        21,332  2,490
pifo_config           4,858    590
pifo_rank             4,750    558
pifo_flow_state       3,038    320
pifo_insert           2,576    328
pifo_egress           1,868    249
pifo_ingress            486     69
==================== ======= ===========

Since even the smallest accepted depth is 8,600 cells over the planned 50,000, 48 is the
nearest, and we pick it. Depths 56 to 96 only move further away (about 4,000 cells a step),
so they were not synthesized. The planned size in the documents should be corrected to about
59,000 cells at depth 48. Nothing was added or removed to reach a count.
