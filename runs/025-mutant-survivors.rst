025: The three surviving mutants
================================

Sign-off's mutant check catches 27 of the 30 mutants that it draws over all modules and 20 of
20 in control logic, so it passes, but it lists three survivors. A survivor normally gets a
better test. This run worked each of the three through the RTL to find the stimulus that
shows it at a port, and found none. Two change a signal only in cycles when nothing reads it,
and the third needs two spills in an order that the array never gives them. The RTL and the
bench are unchanged, and the three stay as survivors.

We ran ``signoff run signoff/lanner_pifo.toml --only mutants,coverage,bench -j 2`` on commit
dcad87f:

=========  ==========================================================  ======
check      result                                                      time
=========  ==========================================================  ======
bench      15 of 15 items pass (the 12 runs, dut, clock and reset)     42 s
coverage   lines 876 of 878 (99.77%), branches 435 of 436 (99.77%)     42 s
mutants    27 of 30 caught (90%), 20 of 20 in control (100%)           247 s
=========  ==========================================================  ======

Survivor 5, a late-rank compare bit
-----------------------------------

The mutant holds bit 17 of ``late_rank_q`` at 0 in the serial half of the compare
``spill_below_late`` (``rtl/pifo_insert.v``, line 61), the half used when the two times differ
in bit 29. It turns that compare from false to true only when the spill's time lies 2^29 - d
after the late rank's time, with d from 0 to 2^17 - 1, that is when the spill is the later of
the two.

That never happens while both are in use. The spill register is valid in cycle t only after
an insert in cycle t - 1 into a full array, and that insert can only be a descriptor decided in
t - 2, since a refill is taken only when the array will not be full. A descriptor decided in
t - 2 goes to the array, so none was written to overflow in t - 1, and the late rank in t is the
spill of t - 1. Both spills come from consecutive inserts into a full array with no dequeue.
The first spill is the larger of the candidate A and the tail, and the descriptor B decided
in t - 2 took the array only because it lay below A or below that tail. The second spill is
the larger of B and the new tail, so it is never later than the first. The interface requires
the ranks of one class held in the block to lie within 2^29 of each other, and in such a span
the serial order is one order, so the spill in t is at most the late rank. The compare is
then right in both designs, and the threshold never differs.

Survivor 10, a read enable held high on overflow bank 5
-------------------------------------------------------

With ``read_enable`` held at 1, bank 5 reads the shared read address every cycle and its
output register changes in cycles when the real bank holds it. That output reaches only
``refill_entry`` (``bank_data[read_bank_q]``), which the refill buffer loads only while
``read_valid_q`` is high. ``read_valid_q`` high with ``read_bank_q`` at 5 in cycle n means
``read_go`` with chunk bank 5 in cycle n - 1, when the real enable is high too. Both designs then
load the same row of the same memory at the same edge, because writes never depend on reads.
The extra reads cost power in silicon and nothing else.

Survivor 14, the scrub's landed flow
------------------------------------

The mutant inverts the load enable of ``scrub_landed_flow`` (``rtl/pifo_flow_state.v``,
line 261), so it loads ``scrub_flow`` in every cycle without a scrub write and holds it in the
cycle of one. The register is read only through ``finish_from_scrub``, which needs
``scrub_landed``, and that is high only in the cycle after a scrub write. A scrub write happens
only in the SCRUB_WRITE phase, which is entered only from SCRUB_WAIT, a cycle without a scrub
write and with the same ``scrub_flow`` (it moves only on leaving SCRUB_WRITE). The mutant loads
that flow in the SCRUB_WAIT cycle and keeps it, and the design loads it in the SCRUB_WRITE
cycle, so the two agree in every cycle that reads the register.

Check by simulation
-------------------

Outside the repository, we built the bench with Verilator on a copy of the RTL with the three
changes made by hand, and every one of the 12 runs passed, as the mutant check had found. A
second copy kept the real RTL and added a shadow of each mutated signal, counted over the 12
runs:

========  =======================================================  =====================  ===========
survivor  cycles in which the shadow differs                       cycles that read it    differences
========  =======================================================  =====================  ===========
5         none (1,415 cycles with a spill and a late rank)         1,415                  0
10        85,626 (97,663 reads that the real bank does not make)   1,625 refills          0
14        87,632                                                   10,016                 0
========  =======================================================  =====================  ===========

In the 1,415 cycles of survivor 5 the spill was never later than the late rank (74 were equal).
None of the bench's programs puts the two on both sides of bit 29, so we also ran a throwaway
program with fair-queuing ranks across 2^29 (a VTIME write and finish tags near it). It took
that half of the compare once, with the late rank's bit 17 set, and again found no
difference. These counts come from scratch builds that were not kept; the proofs above carry
the result.
