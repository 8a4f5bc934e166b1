Design review
=============

The plan was reviewed against the requirements alone, by working
concrete cases through it: ordinary operation, limits and mode changes,
and budgets. Each row gives the failing case, its severity, the fix now
in the specification, and the testbench run (``+test=NAME`` of
``lanner_pifo_tb``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Full array, ``out_ready`` low: insert 150 pushes 800 from block 0
       into the boundary register, and the next insert lands in block 1
       while 800 also enters it, so block 1 takes two entries; with a
       dequeue instead, 800 is held twice.
     - serious
     - The boundary register is a second home of the next block's first
       place, marked by an open bit; every read of that place takes it
       while open. The list always has exactly ``DEPTH`` places.
     - ``full`` (consecutive inserts into blocks 0 and 1 of a full
       array, insert then dequeue, both together)
   * - R2
     - s = 4, 64 entries of rank 100, a rank-100 descriptor spills to
       bucket 0; later rank-100 descriptors compared against the bucket's
       upper edge go to the array and pass it.
     - serious
     - A descriptor goes to the array only when overflow is empty or its
       rank is below a lower bound of every rank held in overflow, with
       spill register, spill queue and refill buffer counted.
     - ``overflow`` (equal-rank stream after a spill, per-flow order)
   * - R3
     - Whether a descriptor needs the insert port is known only in ALU 2,
       too late for a 2-cycle SRAM read; with every arrival bound for
       overflow the array drains and the dequeue rate collapses.
     - serious
     - A refill buffer beside the insert candidate register, kept filled
       from the lowest bucket and chosen against the ALU 2 result.
     - ``workload`` (overflow-bound phase, ``dequeue_rate_pct``)
   * - R4
     - 200 flows burst with equal ranks into one bucket of fixed 64 rows;
       ``in_ready`` falls near 120 queued descriptors with 960 rows empty.
     - serious
     - One shared pool of 8-row chunks, each bucket a linked list;
       admission counts free rows; capacity stated in the interface.
     - ``full`` (1,000-descriptor equal-rank burst, credit stopped, then
       drained in order)
   * - R5
     - s = 6, buckets 0 and 1 empty, 2 full: a rank-100 write to bucket 1
       in the cycle a refill moves the pointer to 2 leaves rank 100 at the
       far end of the calendar.
     - serious
     - The refill search counts every bucket with a write in flight as
       non-empty.
     - ``overflow`` (overflow-bound descriptor while a refill skips empty
       buckets)
   * - R6
     - base = 0, s = 10, no overflow until ranks near 1,000,000: every
       later spill clamps into the last bucket, which becomes one FIFO.
     - serious
     - A write into an empty overflow, or a pointer move into the clamped
       last bucket, re-anchors base and the pointer.
     - ``overflow`` (more than 16 x 2^s rank units without overflow,
       then a burst)
   * - R7
     - A flow idle for a long time returns with a stale finish tag that
       compares as later than everything; deadline and virtual-time ranks
       in different units drift 2^31 apart.
     - serious
     - Every rank kind is a time in cycles, virtual time stays within a
       window of the counter, each kind strictly increases within a flow,
       and a scrub raises stale finish tags.
     - ``wrap`` (idle flow across the wrap, counter and virtual time
       preset near it)
   * - R8
     - D1 (flow 5), a cost-only write to flow 5, D2 on consecutive
       cycles: a whole-word bypass picks the write's stale finish tag and
       D1's charge is lost.
     - serious
     - Field-masked writes, field-by-field bypass, and any flow-state
       access after a descriptor of the same flow held one cycle.
     - ``config`` (descriptor, parameter write, descriptor, finish-tag
       read to one flow on consecutive cycles)
   * - R9
     - At 187 x 93 um the middle third leaves 31 um outside the array for
       a row of four banks that needs 49 um; the array becomes the
       densest region.
     - serious
     - Three bands whose widths come from synthesized area, the array
       band near 40% and the others near 50%; the floorplan check holds
       each band's density.
     - Placed trial netlist with band densities (runs/), floorplan check
       in CI
   * - R10
     - At ``DEPTH`` = 96 the planned outline cannot hold the array.
     - serious
     - Estimates per ``DEPTH``; the floorplan is computed for the chosen
       ``DEPTH`` from the synthesized area.
     - Trial synthesis at 64 and 48 (run 001): 48 is nearest the planned
       size, which is corrected to about 67,000 cells for the current
       RTL (run 013's synthesis, the specification's Size section)
   * - R11
     - ``out_ready`` feeding the whole array's dequeue in the same cycle
       either halves the dequeue rate or crosses the array with about
       80 ps to spare.
     - moderate
     - Output queue with ``out_ready`` used only at the output register,
       dequeue decided a cycle ahead from registered counts (three
       entries, so the conservative room rule keeps full rate).
     - ``egress`` (``out_ready`` toggling every cycle and held low)
   * - R12
     - A registered reset cannot lower ``in_ready`` in the first cycle
       ``rst_n`` is low (555 + 555 + 33 ps exceed the period).
     - moderate
     - Ports defined from the registered reset; a word transferred in
       that first cycle is accepted and discarded.
     - ``reset`` (reset alone in mid-traffic with a transfer in that
       cycle; accesses in the first cycle after reset and after the clear)
   * - R13
     - A same-flow descriptor sent back to back is read in cycle 3 and
       leaves in cycle 9.
     - moderate
     - The flow-state read address goes from ``in_data`` in cycle 0;
       idle latency 6, held 7.
     - ``latency`` (includes a same-flow pair one cycle apart)
   * - R14
     - One feed point per bump reads about 4% of IR drop at 2.4 W/mm2,
       and without M7 the M6 grid reaches M8 only through three-cut
       stacks.
     - moderate
     - Sparse M7 straps; feed points as pad footprints along every M9
       strap.
     - The first full sign-off run's ``ir`` figures
   * - R15
     - No credit, the array full up to rank 800 and flow B's rank 20,000
       in overflow: flow A's ranks 1,000, 1,010 and so on lie below the
       bucket's lower edge, go to the array, spill at once to the front
       of the current bucket and come back newest first.
     - serious
     - The RTL already admitted against a lower bound of every rank held
       in overflow (the low list's lowest rank or ``base``, with the
       spill and write in flight), so A's descriptors join the back of a
       bucket. The specification now says so.
     - ``order_below_base`` (the case in deadline and in fair-queuing
       ranks, per-flow order checked)
   * - R16
     - A deadline held through an egress pause of 2.4 s falls more than
       2^31 behind the running counter, so a new deadline of the same
       flow compares as earlier and leaves first.
     - moderate
     - Ranks carry a class, times are 30 bits, and the counter stops while
       the array's earliest deadline lies 2^28 behind it. ``CYCLE`` stays
       writable so that a test can preset the counter near the limit.
     - ``pause_hold`` (counter preset 1,000 cycles short of the limit and
       just inside 2^29; ranks of descriptors sent while it is stopped;
       the earliest deadline up to ten places deep)
   * - R17
     - One fair-queuing flow with a 1% share alone on the link drives
       virtual time about 57 units a cycle ahead of the counter; after
       about 42 ms a deadline rank compares as later than the
       fair-queuing traffic and waits behind it.
     - serious
     - Each kind ranks in its own class in bits [31:30] and times compare
       only within a class, so virtual time and the counter are never
       subtracted. The virtual-time floor is gone.
     - ``vtime_lead`` (virtual time preset near, beyond and far past 2^29
       ahead of the counter, and behind it)
   * - R18
     - Priority 20 ranked at virtual time 1,000 and priority 10 ranked
       after virtual time reached 1,015 give 1,020 and 1,025, so the less
       urgent descriptor leaves first.
     - serious
     - Strict priority ranks by its priority alone, in class 0 ahead of
       every time-based rank; a flow's equal ranks leave in accepted
       order, through overflow too.
     - ``strict_priority`` (the case, with virtual time moved by
       departures and by a write; equal ranks through overflow) and
       ``priority_order`` (bursts of equal strict-priority ranks, which
       showed a spill passing its own flow's entries in the refill buffer)
   * - R19
     - 40 descriptors held with no credit and no input when ``rst_n``
       falls: no insert or dequeue opens the array blocks' clock gates,
       so their valid bits keep their state through the reset.
     - serious
     - The array and overflow gates already opened during reset, since
       each enable takes the registered reset. The specification now
       says so.
     - ``reset_idle`` (40 and 200 descriptors held, reset with no input
       and no credit before or during it)
   * - R20
     - A 64-bit entry of rank, flow and handle does not say whether it is
       fair queuing, so a departing deadline rank would move virtual time
       by up to its offset.
     - serious
     - The class bits of the departing rank mark fair queuing, and only
       class-2 departures move virtual time. The handle stays 23 bits.
     - ``vtime_class`` (deadline departures with offset 16,000, and flows
       whose kind changes while their descriptors wait)
