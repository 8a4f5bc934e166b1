Lanner-PIFO interface
=====================

Lanner-PIFO sits between the buffer manager of one 400G egress port and
its egress pipe. The buffer manager sends descriptors and configuration
words on one 64-bit valid/ready input. Each descriptor is given a 32-bit
rank from its flow's state and waits until an egress credit takes the
smallest rank out on the 64-bit valid/ready output. Configuration reads
are answered on the same output.

This document is what a user or a testbench sees at the ports. Every
figure that verification needs is given here once.

Cycles
------

All ports are sampled on the rising edge of ``clk``. Cycle *n* is the
clock period that ends with the *n*-th sampling edge, so a transfer "in
cycle *n*" is one whose valid and ready are both high at that edge. A
word on ``in_data`` is *accepted* in the cycle that ``in_valid`` and
``in_ready`` are both high.

Ports
-----

============  =====  =====  ======================================================
Port          Dir    Width  Meaning
============  =====  =====  ======================================================
clk           in     1      clock, 900 MHz in functional mode
rst_n         in     1      reset, active low, synchronous
in_valid      in     1      ``in_data`` holds a word
in_ready      out    1      the block takes the word in this cycle
in_data       in     64     descriptor or configuration word
out_valid     out    1      ``out_data`` holds a word
out_ready     in     1      the egress pipe takes the word in this cycle
out_data      out    64     dequeued descriptor or read reply
credit        in     1      one dequeue is allowed for each cycle it is high
scan_en       in     1      scan shift enable, held low in functional mode
scan_in       in     8      scan chain inputs
scan_out      out    8      scan chain outputs
============  =====  =====  ======================================================

``in_ready`` is a register output, so it never depends on ``in_data`` in
the same cycle. ``credit`` is registered at its pin. ``out_ready`` drives
only the output register next to its pin; the dequeue from the array
uses the output queue's registered occupancy. Once ``out_valid`` is high, ``out_valid`` and
``out_data`` hold until the word is transferred. In the RTL
``scan_out`` is tied low and ``scan_in`` is unused; the chains exist only
in the netlist.

Input words
-----------

Bits [63:62] of ``in_data`` give the kind of word.

=========  ======================  =================================================
[63:62]    Kind                    Effect
=========  ======================  =================================================
00         descriptor              ranked and queued
01         configuration write     writes a flow field or a register
10         configuration read      returns a read reply on the output
11         reserved                consumed, counted in ``RESERVED_WORDS``
=========  ======================  =================================================

Descriptor:

=======  ======  ==============================================
Bits     Name    Meaning
=======  ======  ==============================================
63:62    kind    00
61:53    flow    flow number, 0 to 511
52:30    handle  packet handle, returned unchanged
29:16    length  packet length in bytes, 0 to 16383
15:0     --      ignored
=======  ======  ==============================================

Configuration write:

=======  ======  ==============================================
Bits     Name    Meaning
=======  ======  ==============================================
63:62    kind    01
61:48    addr    register address
47:32    --      ignored
31:0     data    value written
=======  ======  ==============================================

Configuration read:

=======  ======  ==============================================
Bits     Name    Meaning
=======  ======  ==============================================
63:62    kind    10
61:48    addr    register address
47:40    tag     returned unchanged in the reply
39:0     --      ignored
=======  ======  ==============================================

A reserved word changes nothing but ``RESERVED_WORDS``.

Output words
------------

Bits [63:62] of ``out_data`` give the kind of word: 00 for a descriptor,
10 for a read reply. No other value is sent.

Descriptor:

=======  ======  ==============================================
Bits     Name    Meaning
=======  ======  ==============================================
63:62    kind    00
61:53    flow    as accepted
52:30    handle  as accepted
29:0     rank    time of the descriptor's rank (bits [29:0])
=======  ======  ==============================================

Read reply:

=======  ======  ==============================================
Bits     Name    Meaning
=======  ======  ==============================================
63:62    kind    10
61:48    addr    as in the read
47:40    tag     as in the read
39:32    --      zero
31:0     data    value read
=======  ======  ==============================================

Registers
---------

Addresses are 14 bits. Reads of an unmapped address return zero, and
writes to an unmapped or read-only address are ignored. Counters are 32
bits, wrap, and start at zero after reset.

==============  ============  ====  ============  ==============================================================================
Address         Name          Acc.  Reset         Meaning
==============  ============  ====  ============  ==============================================================================
0x0000+f        FLOW_PARAM    RW    0             parameters of flow f (0 to 511), below
0x0200+f        FLOW_FINISH   RW    0             finish tag of flow f
0x1000          CYCLE         RW    0             cycle counter T, 32 bits; ranks use bits [29:0]
0x1001          VTIME         RW    0             virtual time V, bits [29:0]; bits [31:30] read zero
0x1003          BUCKET_SHIFT  RW    8             bucket width 2^s, s in bits [4:0], bits [31:5] read zero
0x1010          ACCEPTED      R     0             descriptors accepted
0x1011          DEPARTED      R     0             descriptors transferred on the output
0x1012          RESERVED_WORDS R    0             reserved words accepted
0x1013          CREDITS_LOST  R     0             credit cycles lost at a full credit counter
0x1014          SPILLS        R     0             entries displaced from the array into overflow
0x1015          STATUS        R     --            [7:0] credit counter, [23:8] descriptors waiting (mod 2^16), [31:24] read zero
==============  ============  ====  ============  ==============================================================================

FLOW_PARAM holds three fields:

=======  ======  ====================================================
Bits     Name    Meaning
=======  ======  ====================================================
31:30    kind    0 fair queuing, 1 deadline, 2 strict priority,
                 3 acts as 0
29:14    cost    cycles per byte, unsigned, 4 integer and 12
                 fraction bits
13:0     param   deadline offset in cycles, or priority (smaller
                 is more urgent)
=======  ======  ====================================================

"Descriptors waiting" in STATUS counts descriptors accepted and not yet
transferred on the output. Every flow field and the finish tags are zero
after the flow-state clear that follows reset (kind 0, cost 0).

Ranks
-----

A rank is 32 bits: a class in bits [31:30] and a time in bits [29:0].

=====  ==================  ==========
Class  Flow kind           Base time
=====  ==================  ==========
0      2, strict priority  param
1      1, deadline         T + param
2      0 and 3, fair       V
=====  ==================  ==========

Class 3 is never produced. A rank of a lower class is earlier than every
rank of a higher class. Within one class, times compare in serial-number
order: time *b* is later than time *a* when (*b* - *a*) mod 2^30 lies in
1 to 2^29 - 1. Ranks of equal class and time are equal. Finish tags
(FLOW_FINISH) have the same format.

The cycle counter T is zero in the second cycle with ``rst_n`` high after
a reset, and adds one every cycle, except while the counter stop below
holds it. A descriptor of flow *f*, accepted in cycle *a*, with length
*L*, is ranked from the flow's fields as they stand after every word
accepted before it. A strict-priority descriptor gets rank {0, param},
the 14-bit param zero-extended, and leaves the flow's finish tag as it
is. A deadline or fair-queuing descriptor gets:

::

    base      = {1, T(a) + param}      deadline, kind 1
                {2, V(x)}              fair queuing, kind 0 or 3
    rank      = finish when it has the class of base and a later time,
                otherwise base
    increment = max(1, floor(L * cost / 4096))
    finish'   = rank       deadline, when rank is finish and its time
                           leads the base's by 2^27 or more (mod 2^30)
                {class of rank, time of rank + increment}   otherwise

Times are added mod 2^30. V(*x*) is the virtual time in cycle *x* =
*a* + 2, or *a* + 3 for a descriptor that the ingress holds (see Flow
control). The flow's finish tag becomes finish'. A finish tag of another
class than the flow's kind is never later, so the base is taken.

The finish tag of a deadline flow that sends faster than its cost allows
therefore leads its base by less than 2^27 + 2^18, and while it leads by
2^27 or more, the flow's ranks stay equal. A flow's descriptors get
ranks that never decrease, strictly increasing for fair-queuing flows
and equal for a strict-priority flow, so they leave in order. There are
three exceptions, and in each per-flow order holds again among the
descriptors accepted after the write:

- A FLOW_FINISH write of a tag earlier than the flow's last rank lets
  its next descriptors rank ahead of those still waiting.
- A FLOW_PARAM write that changes the flow's kind changes its class. The
  old finish tag then no longer counts, and the next descriptors can
  leave ahead of the flow's earlier ones (from strict priority to any
  other kind, and from deadline to fair queuing, they never do).
- A FLOW_PARAM write that gives a strict-priority flow a smaller param
  lets its next descriptors leave ahead of the flow's earlier ones.

Virtual time V is 30 bits and moves forward only. It is updated every
cycle:

::

    V(n+1) = R   when R is later than V(n)
             V(n) otherwise

where *R* is the time of a class-2 rank that was transferred on the
output in cycle *n* - 1. No other departure and nothing else moves V.

Counter stop. T holds its value instead of adding one while the earliest
deadline rank in the sorted array lies 2^28 to 2^29 - 1 behind it, that
is while (T - *t*) mod 2^30 lies in that range for that rank's time *t*.
The check takes the array as it stood two cycles before and T one cycle
before, so T(*n* + 1) = T(*n*) when the earliest class-1 rank of the
array in cycle *n* - 2 lies 2^28 to 2^29 - 1 behind T(*n* - 1). A
deadline rank that waits in the array therefore stops T exactly 2^28 + 1
behind it. When that rank is dequeued in cycle *m* (taken into the
output queue, at least one cycle before it is on ``out_data``) and no
other rank holds T, T(*m* + 4) = T(*m* + 3) + 1. Deadline ranks that
wait in overflow and finish tags are not checked. When ``DEPTH`` or more
strict-priority descriptors fill the array during a long pause, a
deadline waiting in overflow can fall more than 2^29 behind T, and newer
deadlines then leave ahead of it.

A write to CYCLE or VTIME sets the counter or virtual time in the fourth
cycle after the write is accepted (cycle *w* + 4). A descriptor accepted
from cycle *w* to *w* + 4 may be ranked with the old or the new value. A
write to BUCKET_SHIFT lands in cycle *w* + 3.

Ranks of one class held in the block must lie within 2^29 of each other.
For deadlines the counter stop and the limit on the finish tag's lead
keep this, apart from the long pause under Counter stop: the earliest
deadline in the array is at most 2^28 + 1 behind T, and a new deadline
rank less than 2^27 + 2^18 ahead of T + param. For fair queuing, an
increment is below 2^18 and fewer than 2^11 descriptors can wait, so a
flow's finish tag stays less than 2^29 ahead of virtual time. Both hold
unless CYCLE, VTIME or FLOW_FINISH is written far from the ranks that
wait.

Finish-tag scrub
~~~~~~~~~~~~~~~~

A background scrub uses idle flow-state cycles to raise stale finish
tags, so that an idle flow's tag never falls 2^29 behind. It raises a
deadline flow's tag to {1, T} and a fair-queuing flow's tag to {2, V}
when the tag has another class or an earlier time. It leaves
strict-priority flows alone. This never changes a rank, since every base
is at least as late, as long as the flow keeps its kind, unless T or V
has been written backward since the scrub raised the tag (in serial
order, which includes a jump of 2^29 or more forward). A read of
FLOW_FINISH can therefore return the value written by the last
descriptor or write, or a scrub value of a class that the flow has had
since the tag was last written, no later than the current T or V unless
T or V has been written backward since the scrub raised the tag.

Ordering
--------

The block keeps one list of descriptors sorted by rank and sends the
smallest first.

- While every descriptor accepted since the block was last empty has
  stayed in the array (at most ``DEPTH`` waiting), descriptors leave in
  rank order, and equal ranks leave in the order they were accepted.
  Every strict-priority descriptor then leaves ahead of every deadline
  and fair-queuing descriptor, and every deadline ahead of every
  fair-queuing descriptor.
- Once the array is full, the larger ranks wait in an overflow calendar
  of 16 buckets, each 2^s rank units wide, and come back into the array
  from its lowest buckets. A descriptor can leave ahead of one with a
  smaller rank only when the smaller one waited in overflow. Within the
  calendar's reach (15 x 2^s above its lowest bucket, in the class of
  that bucket) their ranks then differ by less than 4 x 2^s, because a
  refill may read the next buckets while a write into a lower one is
  still on its way. A rank of a higher class than the lowest bucket is
  beyond the reach. Entries
  written beyond the reach, or below the lowest bucket while it was in
  use, come back in the order they were written, except that a spill
  written later comes back ahead of them. An entry below the lowest
  bucket can therefore be passed by larger ranks accepted before it, but
  a larger rank accepted after it leaves ahead of it only within the
  4 x 2^s above. Equal ranks of different flows that pass through
  overflow leave in any order.
- A flow's descriptors always leave in the order they were accepted,
  with the exceptions for FLOW_FINISH and FLOW_PARAM writes under Ranks.
- Every accepted descriptor leaves exactly once, after reset aside.

A BUCKET_SHIFT write takes effect in the calendar the next time overflow
is empty; reads return the written s at once.

Configuration accesses
----------------------

Flow-state accesses take effect in the order in which they are accepted,
as if each finished before the next was accepted. A FLOW_PARAM write
affects descriptors of that flow accepted after it, and a FLOW_FINISH
write sets the tag that the next descriptor of the flow starts from. A
read returns the value after every word accepted before it, and no
later word. The scrub exception above applies to FLOW_FINISH.

A register read returns, for CYCLE and VTIME, the value in some cycle
from its acceptance to its reply; for counters and STATUS, the value in
some cycle in the same span. A read of a counter when the block has been
quiet for eight cycles returns the exact count (quiet: no descriptor or
reserved word accepted, no descriptor transferred and ``credit`` low;
reads may go on).

Read replies leave in the order the reads were accepted.

Flow control
------------

``in_ready`` is low:

- in every cycle after the first cycle with ``rst_n`` low, until the
  flow-state clear after reset ends;
- in the cycle after a word is accepted that must be held: a
  descriptor, or a read or write of that flow's FLOW_PARAM or
  FLOW_FINISH, that would enter the pipeline in the cycle right after a
  descriptor of the same flow. The held word enters the pipeline one
  cycle late (a held word enters in the cycle after its acceptance). A
  single flow offered in every cycle is therefore accepted in cycles
  *a*, *a* + 1, *a* + 3, *a* + 5 and so on, every one after the first
  held;
- while the descriptors waiting could exceed the room left (below);
- while the read replies waiting or in flight could fill the reply
  queue (with the output stopped, at most five reads are taken);
- for one cycle when one flow-state bank (flow bits [1:0]) has been read
  in each of the last 512 cycles, so that the scrub gets a slot. A held
  word's extra cycle counts as a read, so this also interrupts a single
  flow offered in every cycle.

Distinct flows offered in every cycle, with the output able to keep up,
are accepted in every cycle.

Room: at least ``DEPTH`` + 680 descriptors can wait (accepted, not yet
transferred on the output) before ``in_ready`` falls for lack of room;
with every waiting descriptor in one rank bucket, at least ``DEPTH`` +
896. ``in_ready`` can rise again before a departure, once words on
their way have been filed. No descriptor is ever dropped.

Egress
------

Each cycle with ``credit`` high adds one to an 8-bit credit counter. A
credit that arrives while the counter reads 255 is lost, even in a cycle
with a dequeue, and CREDITS_LOST counts it. A dequeue takes the array's
head into a three-entry output queue and uses one credit. It is decided
at the end of the cycle before: the counter will be non-zero, the array
will hold an entry, and the queue will have room even if ``out_ready``
stays low. Up to three descriptors can therefore wait in the output
queue, already out of the sorted list, while ``out_ready`` is low. Read
replies wait in their own queue of four.
When the output word is loaded, a waiting read reply goes ahead of a
waiting descriptor. Replies use no credit.

Latency: when the block holds no descriptor and no reply, the credit
counter is non-zero and ``out_ready`` is high, a descriptor accepted in
cycle *a* is on ``out_data`` with ``out_valid`` high in cycle *a* + 6,
or *a* + 7 when it was held. A read reply in the same conditions is on
the output by cycle *a* + 7.

Throughput: one descriptor accepted and one transferred in every cycle
are sustained, with overflow in use or not.

Reset
-----

``rst_n`` is sampled and registered before it fans out. Let *r* be the
first cycle in which ``rst_n`` is low.

- A word accepted in cycle *r* is discarded with everything else.
- From cycle *r* + 1 until reset ends, ``in_ready`` and ``out_valid`` are
  low and ``credit`` is ignored.
- Every descriptor, reply, credit and register returns to its reset
  value. The flow-state SRAMs are not reset directly.

Let *e* be the first cycle with ``rst_n`` high after reset. T is zero in
cycle *e* + 1. From cycle *e* + 1 the block clears all 512 flows'
state, four flows a cycle, and ``in_ready`` stays low until the clear
ends. ``in_ready`` is high by cycle *e* + 140 and the block then
behaves as after power-up. ``credit`` counts from cycle *e* + 1.
The block has one clock and one reset; there is no partial reset.
