Lanner-PIFO specification
=========================

Lanner-PIFO is the programmable push-in first-out scheduler of one 400G
egress port of a data-center switch. The switch has 128 of them. Each
descriptor that the buffer manager sends is given a rank from its
flow's state, and the block always sends the descriptor with the
smallest rank when the egress pipe grants a credit. Configuration writes
and reads share the descriptor input, and read replies share the output.

The block is one flat level in ASAP7 at 900 MHz (1.111 ns), with about
67,000 standard cells at synthesis and twelve 128x64 1R1W SRAMs
(``fakeregfile_128x64``).
What is seen at the ports and registers is specified in
:doc:`interface`. This document is the plan behind it: how the block
works, its pipeline, floorplan, clocking and power, and where its main
numbers come from.

The sorted array with overflow follows the priority queue of the CODA-r
processor ("The Architecture of a Real-Time Parallel Processor CODA-r",
section 4.3): a bidirectional shift register of ranks with one comparator
per place, where a new rank opens a gap by shifting the larger ranks one
place, and the displaced lowest-priority entry goes to an overflow
memory. We keep that structure and pipeline the shift across blocks of
eight places so that it fits one 1.111 ns cycle.

Rates and sizes
---------------

A 400G port carries at most 400e9 / ((64 + 20) x 8) = 595 million
minimum-size Ethernet frames a second, counting preamble and the
inter-frame gap. At 900 MHz the block takes one descriptor and sends one
in every cycle, 900 million a second, so it has 1.5 times the line
rate. A single flow is accepted in every second cycle (450 million a
second), because a flow's next rank needs the previous finish tag.

============================  =========================================
Quantity                      Value
============================  =========================================
Flows                         512, state in four 128x64 SRAM banks
Sorted array                  ``DEPTH`` = 48 places of 64 bits, blocks of 8
Overflow                      1,024 entries in eight 128x64 SRAM banks
Overflow buckets              16, each 2^s rank units wide
Rank                          32 bits, class (2) and time (30)
Descriptor latency            6 cycles idle, 7 when held
Credit counter                8 bits, saturating at 255
============================  =========================================

``DEPTH`` is a parameter of the top (48 to 96 in steps of 8), set from the
first synthesis so that the block comes nearest the 50,000 cells it was
first planned at. Even the smallest accepted depth is well above that, so
``DEPTH`` is 48 (see Size).

Units
-----

=====================  ===========================================================
Module                 Job
=====================  ===========================================================
``lanner_pifo``        top level, reset register, wiring
``pifo_ingress``       input register, word decode, same-flow hold, flow-state
                       clear after reset, admission (``in_ready``)
``pifo_flow_state``    four flow-state banks, masked write-back, bypass of writes
                       in flight, finish-tag scrub
``pifo_rank``          rank and finish-tag ALUs, virtual time, cycle counter
``pifo_insert``        one array insert per cycle (new descriptor or refill),
                       array-or-overflow decision, refill buffer
``pifo_array``         ``DEPTH/8`` blocks, boundary registers, head, spill
``pifo_array_block``   eight places with their comparators and shift muxes
``pifo_overflow``      16-bucket calendar in eight SRAM banks
``pifo_egress``        credit counter, dequeue, output and reply queues
``pifo_config``        registers, status counters, read replies
``pifo_sram_128x64``   wrapper of ``fakeregfile_128x64``
``pifo_clock_gate``    wrapper of ``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``
=====================  ===========================================================

Size
----

The planned size is about 67,000 standard cells at synthesis with
``DEPTH`` = 48, and about 78,000 once placed with its clock tree. The
first synthesis (run 001) showed that no accepted depth comes near the
50,000 first planned: 58,647 cells at 48, buffers and ties aside, and
about 4,000 more for every further block of eight places. The RTL has
since gained the rank classes, the counter stop and the order of equal
ranks at the refill buffer (R16 to R18 and R20 in the design review).
Run 013's synthesis of the RTL of commit 022e80c (netlist
``1_2_yosys.v``) has 67,425 standard cells besides the twelve SRAMs, or
60,146 with its 7,274 buffers and 5 tie cells left out, as the plan
counted them, and the table below is of that netlist. Run 034's
synthesis of the current RTL (commit 00d5878) has 66,409.

=============================  ======  ======  =====  =======  ======  ==========
Unit                           Cells   Flops   ICGs   Buffers  Logic   Area (um2)
=============================  ======  ======  =====  =======  ======  ==========
``pifo_ingress``                  499     132      1       19     347        70.6
``pifo_flow_state``             2,756     203      1      399   2,153       289.7
``pifo_rank``                   3,816     305      2      305   3,204       447.6
``pifo_config``                 1,168     166      0       74     928       146.9
``pifo_insert``                 6,483     398      4      677   5,404       750.3
``pifo_array`` (own cells)      1,179     436      6       21     716       175.7
``pifo_array_block`` 0 (head)   4,206     522      0      534   3,150       553.2
``pifo_array_block`` 1 to 5    19,865   2,610      0    2,350  14,905     2,600.3
``pifo_overflow``              25,100   2,383     44    2,698  19,975     3,012.0
``pifo_egress``                 2,343     465      0      189   1,689       301.6
top level                          10       0      0        8       2         0.7
Total                          67,425   7,620     58    7,274  52,473     8,348.6
=============================  ======  ======  =====  =======  ======  ==========

Buffers are those that synthesis put in, which global placement removes.
Logic counts every other gate, inverters and ties included. Each block
holds eight places of 65 bits (the entry and its valid bit), and the
array's own flip-flops are the five boundary registers, the spill
register, the count and the counter-stop search. A place therefore costs
about 497 cells inside its block, and 526 with its share of the rest.
In the overflow unit, 896 of the flip-flops are the chunk links, 765 the
registers of the 17 lists and 260 the calendar (base, floor, bucket
gaps). Counting the gates by the registers they feed, the calendar's
arithmetic takes about 7,800 of them, the list registers 5,800 and the
chunk links with the free list 5,700.

The count is above the plan mostly outside the array. The plan allowed
5,000 to 8,000 cells for every unit but the array, and the overflow unit
alone has 25,100. The shared pool of chunks that replaced fixed buckets
(R4 in the design review) keeps its 128 links and the pointers of its 17
lists in flip-flops, which are written and read through wide selects,
and four 30-bit serial differences with variable shifts give the bucket
gaps of a spill and a descriptor in every cycle. The array costs 526
cells a place against the plan's 330, about 9,400 cells more at 48
places. Counted by the registers they feed, 15,100 of its gates serve
the four-way select of the 3,072 entry bits, about five a bit.

Placement and the clock tree change the count but not the function. By
the clock-tree stage run 013 had 78,277 cells. The floorplan removed 6
unused gates and made the tie cells one for each tied pin (663, of them
512 on SRAM inputs). Scan replaced the 7,620 flip-flops one for one,
added no cell and took away the 8 ties of ``scan_out``. Global placement
removed the synthesized buffers and added 133 port buffers, and repair
at placement added 12,115 cells (4,196 buffers in fanout trees, 7,890
for slew and capacitance, 29 for setup). The clock-tree stage added
1,417 tree cells (839 buffers, 18 delay buffers and 560 dummy loads) and
3,945 hold buffers, replaced the 137 buffers of the SRAM input chains by
5, and its setup repair added 4. These counts are by instance name in
run 013's ``3_place.odb`` and ``4_cts.odb`` and its stage logs.

Pipeline
--------

A descriptor accepted in cycle 0 moves through these stages.

=====  ========  ===================================================================
Cycle  Stage     Work
=====  ========  ===================================================================
0      accept    ``in_data`` loads the ingress register; the flow-state read
                 address goes from ``in_data`` straight to its bank
1      state     decode; SRAM data through the bypass into the state register
2      ALU 1     base by kind (virtual time, counter + offset, priority) with
                 its class; length x cost
3      ALU 2     rank = later(base, finish) within the class; finish tag
                 written back; the insert
                 unit picks array or overflow and loads the insert candidate
4      insert    broadcast, compare in every place, shift
5      dequeue   the head is taken into the output queue on a credit
6      out       ``out_valid`` high
=====  ========  ===================================================================

The second descriptor of a flow, accepted in the cycle right after the
first, is held one cycle in the ingress register, because its ALU 1 needs
the first descriptor's finish tag from the ALU 2 output. ``in_ready`` is
a register, so the block cannot refuse that word on its content; it takes
it, holds it, and lowers ``in_ready`` for the next cycle. That one held
cycle is the spare cycle of the 7-cycle cut-through bound.

Flow state is one 64-bit word per flow: finish tag (32 bits), kind (2),
cost (16, 4.12 fixed point in cycles per byte) and a parameter (14).
Writes use the SRAM's bit mask, so a descriptor writes only the finish
tag and a parameter write only the other fields, and no write needs the
old word. The bypass in the state stage works field by field, newest
first within each field, and covers every write still in flight when a
read returns, including the SRAM write that lands at the end of ALU 2.

Ranks and time
--------------

A rank is a class in bits [31:30] and a time in bits [29:0]. Strict
priority is class 0, deadlines class 1 and fair queuing class 2, and a
lower class always leaves first. Times compare only within their class,
in 30-bit serial-number order, so a time may wrap. We keep the kinds
apart because one shared serial order fails in two ways. Virtual time
can run ahead of the counter without limit (a lone fair-queuing flow
with a 1% share gains about 57 units a cycle), and after 42 ms its ranks
would compare as earlier than every deadline. A strict-priority rank of
virtual time plus the priority would let an older, less urgent
descriptor pass a newer, more urgent one. With classes, virtual time and
the counter are never compared, and a strict-priority rank is its
priority alone. A strict-priority flow keeps its order because equal
ranks leave in the order they were accepted.

Virtual time V is a 30-bit time of class 2. It takes the time of each
departing fair-queuing descriptor that is later, and nothing else moves
it, so there is no floor and no window. The egress knows a fair-queuing
departure from the class bits of its rank, so the entry needs no flag and
the packet handle keeps its 23 bits.

The counter T counts cycles for deadline ranks, but it stops while the
array's oldest deadline rank is 2^28 or more behind it. Without the stop,
an egress pause of 0.6 s would take a waiting deadline rank half the
30-bit range behind T, and every newer deadline would then sort ahead of
it. Classes are sorted, so the array's first class-1 place is the one
whose head-side neighbour is not of class 1. Its time is registered in
the array, and the compare with T is registered in the rank unit, so the
counter stops three cycles after the condition and never runs more than
one count past 2^28. The check covers the array only. A deadline that
waits in overflow while ``DEPTH`` strict-priority descriptors fill the
array is not protected, and neither is a finish tag in flow state,
which the scrub below keeps close to T.

A background scrub uses flow-state cycles without an access to raise
finish tags that fell behind. It raises a deadline flow's tag to {1, T}
and a fair-queuing flow's to {2, V} when the tag has another class or an
earlier time, and leaves strict-priority flows alone, so an idle flow
never returns with a tag that compares the wrong way.

Sorted array
------------

The array holds ``DEPTH`` places in blocks of eight. Logically it is one
list sorted by rank, head first. On an insert every place compares the
new rank with its own in parallel. Place *i* with c[i] = (rank[i] later
than new) and c[i-1] = 0 takes the new entry, and places with c[i] = 1
shift one place toward the tail. On a dequeue every place takes its
tail-side neighbour. Each of the 64 x ``DEPTH`` entry bits therefore
selects among four sources: hold, new, head-side neighbour and tail-side
neighbour. An insert and a dequeue in the same cycle combine, and the
dequeue takes the head as it stood at the start of the cycle.

A block's tail displaced by an insert goes into the boundary register
behind the block, which is a second home of the next block's first
place. When the insert shifts the next block, that block's first
register is left open and the boundary register holds the first place's
entry; every read of the first place (its comparator, the neighbour
shift, a dequeue) takes the boundary register while the open bit is set.
In the next cycle that does not move the first place, the entry drops
into the first register. The list therefore always has exactly
``DEPTH`` places, and no entry is held twice. The last block's displaced
tail goes to the spill register and then to overflow.

The insert is the critical path: the insert candidate register drives 32
rank bits to ``DEPTH`` comparators, then a 29-bit magnitude compare, the
position select and the 64-bit shift mux. The class compare runs beside
the magnitude compare and joins it in the last gate, and the serial
order comes from the top time bit, so no subtractor is needed. The candidate register sits at the
middle of the array so that the broadcast reaches both ends in about
60 um.

Overflow calendar
-----------------

Overflow holds 1,024 entries in eight SRAM banks of 128 rows. The rows
form one pool of 128 chunks of eight rows, each chunk in one bank. Each
of the 16 buckets is a linked list of chunks, with its pointers and the
free list in flip-flops, because the 64-bit entry fills the SRAM word. A
bucket is a FIFO, except that a spill is written at its front: a spill
is the largest entry the array held, so every entry already in its bucket
arrived after it or has a rank at least as large.

Each bucket is 2^s rank units wide (``BUCKET_SHIFT``). A current-bucket
pointer marks the lowest ranks and ``base`` is the rank at its lower
edge. An entry of rank r goes to bucket
(current + min(15, max(0, (r - base) >> s))) mod 16, where r - base is
the 30-bit serial difference of the times when the classes agree. A rank
of a higher class than ``base`` counts as beyond the last bucket, and one
of a lower class as below ``base``. A write into an
empty overflow, or a pointer move into the clamped last bucket,
re-anchors ``base``, so the calendar never degrades into one FIFO after
a quiet spell. A refill reads the first non-empty bucket at or after the
current one, counting every bucket with a write in flight as non-empty.

The array gets one insert per cycle, shared between new descriptors and
refills. The insert unit keeps a threshold, a registered lower bound on
every rank held in overflow or on its way there. It is the least of the
overflow floor (the lowest rank of the low list, or ``base`` when that
list is empty, since no bucket holds a rank below ``base``), the spill
register, the descriptor being written to overflow and the spill of the
current insert. A descriptor goes to the array only when overflow and
everything on its way there are empty, or its rank is strictly below the
threshold. Otherwise it joins the back of its bucket, or of the low list
when it lies below ``base``, and the insert port is free for a refill.
A flow's later descriptor is never earlier than its earlier ones, so it
never passes one of them that waits in overflow. A small refill buffer
beside the insert candidate register is kept filled from the lowest
bucket, so a refill is ready in the very cycle that ALU 2 frees the
port. One insert and one dequeue per cycle are then sustained whether
overflow is in use or not.

Entries in the refill buffer have already left the front of their
bucket, so a spill written there would come back behind them. With
strict priorities this matters, because one flow sends many equal
ranks. When a spill arrives and the buffer holds entries of the same
rank, the spill's payload therefore takes the place of the oldest of
them, each of their payloads moves one place back, and the payload of
the newest is written to overflow in place of the spill. For example,
with a spill of rank 5 and payload A, and a buffer holding rank 5 with
payload B, rank 3 with C and rank 5 with D, the buffer becomes 5/A, 3/C,
5/B and the entry 5/D goes to overflow. Only payloads of equal ranks
move, so ranks stay where they were and equal ranks keep their accepted
order. Refill reads stop from the cycle before a spill until it is
written, so no entry behind it is read in the meantime. A spill only
happens in a cycle without a dequeue, so the pause never meets
sustained traffic.

A spill falls below ``base`` when it was refilled before the pointer
moved on, and a descriptor once the low list holds a lower rank, which
takes the threshold below ``base``. When the top buckets are free and
the low list is empty, the pointer and ``base`` step back so that the
entry lies in the new current bucket and every other entry keeps its
bucket. The last bucket then starts 15 buckets above the new ``base``,
and a later move into it re-anchors ``base`` at or above that edge and
within one bucket of the bucket's lowest entry. The low list counts as empty
here while its last entry is still on its way to the refill buffer, so
a step back can take ``base`` below that entry. The step back then also
lowers the low list's recorded minimum to the new ``base``, which keeps
the floor at or below both until the list has drained. Otherwise the
entry joins the low list, which is read before every bucket, and the
floor follows its lowest rank down. The low list is a FIFO, so with ranks spread far
below ``base`` (strict priorities arriving in random order, for
example) it can grow long and return its entries in the order written.

Capacity: the 16 buckets and the low list (entries that arrive below
``base`` while the buckets above are in use) can each strand a partly
used chunk at the front and at the back, up to 17 x 2 x 7 = 238 rows,
and admission keeps up to 13 chunks (104 rows) in reserve for words
already on their way. So at least 1,024 - 238 - 104 = 682 overflow
entries are always usable, and ``DEPTH`` + 680 descriptors can wait
before ``in_ready`` falls for room. With every entry in one bucket only
14 rows can strand, which gives ``DEPTH`` + 896.

Egress
------

Each cycle with ``credit`` high adds one to an 8-bit credit counter. The
output is a three-entry queue (the output register and two skid
entries). ``out_ready`` reaches only the output register beside its pin.
The dequeue is decided a cycle ahead and registered, with a copy of the
register in each array block, so that no net fans out across the whole
array: it is set when the credit counter, the array's count and the
queue's registered occupancy show that the next cycle has a credit, a
head and room even if ``out_ready`` stays low. With ``out_ready`` high
the queue settles at one word and a dequeue goes ahead in every cycle.
Read replies wait in a four-entry queue and take the output ahead of
descriptors.

Reset and clear
---------------

``rst_n`` is synchronous and registered at entry before it fans out, so
the block enters reset at the edge after the one that first samples
``rst_n`` low. ``in_ready`` is a register whose next state also takes
the raw ``rst_n``, so it is low from the cycle after ``rst_n`` is first
low. A registered reset cannot lower it sooner: the input budget (555 ps
outside), the output budget (555 ps) and the uncertainty (33 ps) add to
more than the period. A word transferred in that first cycle is accepted
and then discarded. Registers behind clock gates are reset as well,
because each gate in front of them opens while the registered reset is
high (see Clocking and scan). After reset releases, the flow-state
clear writes all 512 flows, four at a time, in 128 cycles, and
``in_ready`` stays low until it ends. The SRAMs are never read before they are written.

Clocking and scan
-----------------

There is one clock, ``clk``, and no crossing. The SRAMs' read and write
clocks are the same net. Every flip-flop is a scan flip-flop (``SDFH``,
swapped in after floorplanning), in eight chains of balanced length
stitched by placement after global placement, with ``scan_in`` on the
west half of the south edge and ``scan_out`` on the east half. Functional
mode (``func``) holds ``scan_en`` low by case analysis at 1.111 ns.
Shift mode (``shift``) runs at 10 ns and times ``scan_en`` as an input
like the other ports, so the switch between shift and capture has setup
and hold checks at every scan flip-flop and clock gate.

Clock gates sit on each array block (enabled on insert, dequeue or
boundary activity, never on a compare result), the pipeline registers,
the overflow registers and the configuration registers, all through
``pifo_clock_gate`` with the test enable on ``scan_en``. Every gate in
front of a register with a reset value has the unit's registered reset
in its enable: the array blocks, the overflow write queue and the bucket
and chunk-link registers. A reset therefore clears them with no traffic
at all, for example with a full, idle array and overflow. The remaining
gates clock only data registers whose valid bits are ungated.

The clock enters at the middle of the south edge. The tree is balanced
for skew at the port registers and the array, and the SRAM clock pins
join the register tree. We aim at 300 ps insertion and 30 ps skew at SS.

The tree is built from LVT BUFx12 on M4 to M7, and estimated with M5's
resistance until it is routed. The tree builder would give the SRAMs a
macro tree of their own, clocked well apart from the flops, so their clock
pins are left off the clock net while it runs. Each SRAM then gets a
buffer of its own beside its pins, driven from the net above an ungated
leaf buffer whose driver lies nearest to the SRAM's clock pins, so that it
is clocked at the level of the flops and never through a clock gate. The
clock gates are balanced against the ungated branches by the tree
builder's delay buffers at the root.

Behind a clock gate with at most 200 flops the tree builder lays a bare
H-tree and hands its flops to the leaves without regard to place. Such a
tree keeps the builder's buffers and levels but is wired again from the
flops up: the flops are grouped by place into as many groups as the tree
has leaves, each leaf buffer moves to the middle of its group, and each
level above is grouped in the same way, up to the buffer beside the gate.

Timing budgets
--------------

Port budgets count from the clock's mean arrival at the registers.

===========================  ========  ========  ===========================
Ports                        Outside   Inside    Note
===========================  ========  ========  ===========================
``in_valid``, ``in_data``    445 ps    666 ps    adjacent buffer manager
``credit``, ``out_ready``    500 ps    611 ps    registered at the pin
every output                 555 ps    556 ps    distant egress pipe
``rst_n``, scan ports        555 ps    556 ps    half the period
===========================  ========  ========  ===========================

Every port is registered next to its pins, except the flow-state read
address, which goes from ``in_data`` to its bank in the same cycle. That
path has 666 - 55 (SRAM setup, derated) - 33 (uncertainty) = 578 ps, so the
flow-state banks sit right beside the west pins.

Setup is closed at SS (0.63 V, 100 C) with 5% OCV and 33 ps of
uncertainty, hold at SS and FF with 5 ps. The SRAM has only a typical
timing view, so its delays and its setup and hold checks are derated by
10%, and every SRAM figure is an estimate. Data nets keep to 120 ps of transition and clock nets to 90 ps.
Signals use M1 to M7; M8 and M9 carry power only. SLVT cells stay under
28% of all cells and hold buffers under 8% of cell area.

Floorplan
---------

The core is a rectangle near 2:1, wider than tall, at 48% starting
utilization (synthesized standard-cell area plus macro area over core
area). The data flows west to east in three bands.

- West: the ingress at the west pins, the four flow-state banks in a
  column pair with their pin edges facing the rank unit between them.
- Middle: the eight overflow banks in two rows of four along the north
  and south edges, with the overflow control and refill buffer in the
  strip between the rows. In each row the banks stand in facing pairs,
  so two banks share one pin channel that leads down into the strip.
- East: the sorted array alone, a bit-sliced datapath with its tail
  block at the west end and its head block against the east edge beside
  ``out_*`` and ``credit``.

The SRAMs are 8.36 x 33.6 um with every pin on one long edge on M4, so
they stay upright (R0 or MY) and the pin edge always faces logic. Each
has a halo that leaves room for its input hold buffers. The bands'
widths come from the synthesized area of what they hold. The middle and
array bands are sized for 44% at synthesis and the west band for 50%,
since the overflow control between the bank rows is where routing is
tightest (run 011's global route did not clear its overflow there with
the middle band sized for 50%), and the array band routed clean with
room to spare. The floorplan script computes the bands from the netlist,
so the SRAMs' x positions follow the band widths inside the frozen
outline.

The strip between the overflow rows holds the chunk link table (896
flops) and its read multiplexers, about 31 pins per square micron where
run 013 placed it at 65% density. Its wiring needs more room than its
cells, so a partial placement blockage holds the strip to 75% of the
density elsewhere. Run 016 compares the layouts at global placement and
global routing.

RTL freeze
----------

The RTL froze at commit 85a107c with ``DEPTH`` = 48, and the outline with
it. A second review of the plan found four faults afterwards (R16 to
R18 and R20 in the design review), so the RTL has changed since for
these alone: rank classes and the counter stop (09c0216, c5dbf37) and
the order of equal ranks past the refill buffer (bd1f8f2). The netlist
of the changed RTL fills 45.3% of the frozen core at synthesis, and the
outline stays:

==========================  ==========================================
Item                        Frozen value
==========================  ==========================================
Die                         228.96 x 118.80 um
Core                        224.64 x 114.48 um, from (2.16, 2.16)
Utilization at synthesis    47.1% at the freeze (12,103.9 of 25,716.8 um2)
Pins                        as in the port table of the interface
SRAMs                       four west, eight middle, R0 or MY
==========================  ==========================================

The outline and the SRAM positions are set in ``flow/config.mk`` and
``flow/floorplan.tcl``. A later RTL change must keep them, and reruns every
stage from synthesis.

Power
-----

The grid uses M1 and M2 rails, M5, M6 and M7 straps, and M8 and M9
straps with the block's power pins on M9. M5 straps over each bank join
the SRAMs' M4 power pins. Static IR drop must stay within 3% per rail,
with every SRAM taken at 2 mW. Sign-off adds the 2 mW to each SRAM's own
Liberty power at the workload, which gives about 7 mW a bank (run 008:
102.8 mW for the block, 83.7 mW of it in the twelve banks), so the grid is
sized for that stricter load. Feed points are pad footprints, several
points along every M9 strap under each pad.

=====  =====================================  ========
Layer  Straps                                 Pitch
=====  =====================================  ========
M5     0.12 um pairs, 0.072 um apart          5.4 um
M6     0.288 um pairs, 0.096 um apart         5.4 um
M7     0.544 um pairs, 1.0 um apart           5.4 um
M8     1.6 um, alternating VDD and VSS        7.2 um
M9     1.6 um, alternating VDD and VSS        7.2 um
=====  =====================================  ========

Most of the current is the SRAMs', and it rises from their M4 pins to
M8 through M7, which carries few signals (9% of its tracks in run 008's
global route). Run 008's grid, with M7 and M8/M9 straps every 21.6 um,
read 8.46% on VDD and 8.24% on VSS at sign-off, worst at the flow-state
banks. On run 011's clock-tree database we repeated sign-off's static
analysis (its layer and via resistances, run 008's instance powers, these
feed points) for other grids: M8 and M9 every 7.2 um with M5 every 2.7 um
read 3.5% and 3.0%, and the grid above 2.5% and 2.5%. These are
estimates until sign-off measures the routed database, and they rest on
the SRAM's typical-only Liberty.

The chip's bump map is not known to the block yet, so we assume bumps on
a 43.2 um grid, VDD and VSS alternating as a checkerboard. That is six
times the strap pitch, so a 16 um pad covers two M9 straps and two M8
straps of its own net. Current enters along each M9 strap under a pad at
points 2 um apart, because M9 is thin and one point per bump overstates
the drop. The grid puts a VDD and a VSS pad over each overflow row, where
the current density is highest.

=====  ==========  ==========  ======
Net    x (um)      y (um)      Points
=====  ==========  ==========  ======
VDD    28.16       14.96       18
VSS    71.36       14.96       18
VDD    114.56      14.96       18
VSS    157.76      14.96       18
VDD    200.96      14.96       18
VSS    28.16       58.16       18
VDD    71.36       58.16       18
VSS    114.56      58.16       18
VDD    157.76      58.16       18
VSS    200.96      58.16       18
VDD    28.16       101.36      18
VSS    71.36       101.36      18
VDD    114.56      101.36      18
VSS    157.76      101.36      18
VDD    200.96      101.36      18
=====  ==========  ==========  ======

``flow/power_sources.tcl`` finds the straps in the database and writes
the points to ``signoff/power_sources.toml`` (``make power-sources``).

Late change
-----------

The B0 stepping is a script on A0's routed database. It resizes and adds
cells for 10 ps of hold uncertainty and 90 ps of data transition, moves
at most 2% of placed instances, and leaves the clock tree, macros, grid
and pins as they are. The array's neighbour-shift paths are the short
hold paths, in the densest region, so A0 keeps whitespace there.
