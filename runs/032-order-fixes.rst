Run 032: the per-flow order fixes, the derated SRAM checks and scan_en, through the flow
======================================================================================

``make eco NUM_CORES=12`` into an empty build folder on a replaced machine, first at commit
8d9723d and then at 0ccacac. Commit 8d9723d changes three RTL units and the constraints:

- ``pifo_flow_state``: each flow-state bank reads the held flow's row only when the held word
  is in that bank; every other bank keeps the scrub's row. Before, every bank that ``in_data``
  did not address read the held row, so the scrub judged one flow and wrote its result into
  another (``scrub_held``: flow 261 read 0x4000049c).
- ``pifo_rank``: a deadline descriptor whose finish tag leads its base by 2^27 or more writes the
  tag back unchanged. Before, a flow sending faster than its cost ran its tag 2^29 ahead, and
  the next rank fell back to T + param (``deadline_lead``).
- ``pifo_overflow``: the floor stays a lower bound after a step back while the low list's last
  entry is on its way to the refill buffer (``floor_step_back``).
- ``func.sdc`` and ``shift.sdc``: the SRAM's setup and hold checks get 1.10 (``-cell_check``);
  shift mode no longer holds ``scan_en``, so its paths are timed at the shift clock. After the
  tree the flow times ``scan_en``'s hold and not its setup (``flow/post_cts.tcl``), and so does
  B0's repair (``eco/b0.tcl``).

Synthesis
---------

At 8d9723d: 66,440 cells, 11,538.8 um2 of cells and SRAMs, 44.9% of the frozen core. At
0ccacac: 67,074 cells, 11,613.2 um2, 45.2% (release 1.0: 67,425 cells, 45.3%).
``signoff/pending`` takes the figures of 0ccacac.

First try: the floor compared with the new base (commit 8d9723d)
-----------------------------------------------------------------

The fix as first written took the floor as the lower of the low list's minimum and the new
base, with one serial compare after both multiplexers. Placement's repair could not close it::

       0* | ... | -535.717 |   -85085.2 |  -150603.4 |   2289 | u_overflow/floor_q\[29\]$_SDFF_PP0_/D
    final | ... |  -57.922 |    -8226.2 |    -5736.4 |    355 | u_overflow/floor_q\[29\]$_SDFF_PP0_/D

The run was stopped as the tree began. Commit 0ccacac keeps the floor a plain multiplexer of
the low list's minimum and base, as before, and lowers that minimum to the new base in the step
back instead. Both of its compares are between registers, and the step back only selects one.
The floor is then at or below the list's minimum and base until the list has drained, which the
unit bench's new floor monitor checks every cycle.

Second try (commit 0ccacac)
---------------------------

=====================  ==================  ==================  ================
Stage                  setup WNS (ps)      hold                note
=====================  ==================  ==================  ================
placement repair       -1.3 (1 endpoint)                       u_flow_state bank 2 ``wmask_in[63]``
clock tree             -5.30, TNS -23.4    +13.97
global route           -2.12, TNS -2.32    0 violations        overflow 0, 720,665 um
=====================  ==================  ==================  ================

Release 1.0 (run 016) had -9.0 ps at global route with 722,436 um of wire.

Floorplan check
---------------

``flow/check_floorplan.tcl`` now holds a miss open only within its row of ``signoff/pending``.
On the first try's globally placed database (8d9723d) it gave utilization 44.9%, the array
band 42.2% against 33.9% for the rest, and 96 cells of other units in the band. It was seen to
fail on these inputs:

- the old row's 45.3%: ``FAULT utilization: 44.9% at synthesis, planned 48% (listed in
  signoff/pending, but its row gives 45.3%, measured 44.9%)``;
- the old band row, which gave no bounds: ``... but its row gives no bounds for the array band,
  the rest and the cells of other units``;
- a bound of 90 cells: ``... measured 42.2%, 33.9% and 96 cells, outside the row's 52.0%, 33.0%
  and 90``;
- a synthesis report without an area, and a database without the band:
  ``FAULT utilization: no top-module area in synth_stat.txt (a failure to measure is never
  open)`` and ``FAULT bands: the block records no array band (a failure to measure is never
  open)``.

A CI dry run at commit b4a43d3 (sources of 0ccacac) then failed it on the utilization row,
which still gave the first try's 44.9%: ``FAULT utilization: 45.2% at synthesis, planned 48%
(listed in signoff/pending, but its row gives 44.9%, measured 45.2%)``, with the bands at 42.5%
against 34.3% and 80 cells held open. The row now gives 45.2%.

Bench
-----

``signoff run signoff/lanner_pifo.toml --only lock,design,bench,mutants,coverage -j 3`` at
commit 235201b: lock, design, bench (15 of 15), coverage (99.8% of lines, 99.8% of branches) and
mutants (26 of 30, 20 of 20 in control) pass. The survivors were 5, 10 and 14 of run 025 and a
new one, 3 (``~low_occupied`` inverted in ``move_back``). With it, an entry below base joins the
empty low list instead of stepping the calendar back, and a later step back can then file a
flow's earlier spill behind its later one. The case ``low_list_step`` (commit f2655cf) builds
that, and the same command with ``design,bench,mutants,coverage`` at f2655cf gave 27 of 30
(survivors 5, 10 and 14), 20 of 20 in control, and 99.8% of lines and branches. On the mutant
the case fails with ``flow order: flow 110 sent its packet 1, expected packet 0``.

Detailed route and A0's ECO
---------------------------

The detailed route ended with no marker after 14 iterations (33,184, 8,508, 8,089, 901, 295,
182, 131, 110, 76, 50, 12, 5, 5, 0; 1 h 21 min, 31.1 GB). The routed database had setup -12.15
ps, TNS -21.05 ps and no hold violation (release 1.0: -9.06 ps).

The first ECO round's edit on sign-off's extraction removed 19 constant-tree cells, added 168
ties, fixed 532 slew violations, and gave setup +10.47 ps and hold +5.21 ps: 775 cells added, 19
removed, 294 resized, 98 moved of 84,140 (0.12%), 2,106 nets to route. Its route of every signal
net ended with no marker after 13 iterations (33,276 ... 4, 4, 0). The swaps took setup from
-35.23 ps to +6.98 ps (16 slew swaps, 93 setup swaps), hold +5.57 ps.

The second round's edit then found two drivers over 114 ps. One took a BUFx3. The other was an
HB1xp67 that the first round's repair had used for slew (``u_overflow/load_slew58119``, 165.0 ps
at its load), which has no stronger cell of its kind. Its held route and mend closed, and setup
and hold stayed at +6.98 ps and +5.57 ps.

Sign-off of that database (``signoff run signoff/lanner_pifo.toml -j 12 --record``, commit
b4be91b, 12 min) gave ``SIGNOFF FAIL``, 26 passed, failing two checks::

    FAIL  electrical   11 of 13 items passed, 137 s
            fail slew/func/SS: 2 pins over; worst u_overflow/wire58118/A 0.1611 ns (at most 0.12), ...
    FAIL  clocks       8 of 10 items passed, 280 s
            fail slew/func/TT: 73.071 ps (at most 60), u_overflow/link_group[5].link[84].link_q[2]$_SDFFE_PP1P_/CLK; 19 of 7620 pins over

Slack passed in both modes with ``scan_en`` timed in shift mode and the derated SRAM checks:
setup +6.976 ps, hold +5.571 ps, 40,852 timed endpoints (33,174 in release 1.0), one
exception. Power was 101.73 mW (an estimate). Every other check passed, DRC and LVS included.
The figures were taken back out of ``runs/signoff.csv``, since the run failed.

The clock pins over the bar all hang on one BUFx12, ``clkbuf_3_0_0_u_overflow/link_group[5].group_clk``,
placed 15 to 26 um east of its 20 flip-flops: 36 ps at its output and up to 77.7 ps at the
flip-flops at SS, so the wire sets the slew and no stronger cell would help. Commit af6645d
(see the next section) moves such a buffer to the middle of its flip-flops, and gives a hold
buffer used for slew a plain buffer of its flavour.

Second round again (commit af6645d)
-----------------------------------

``make eco NUM_CORES=12`` kept every stage up to the first round's swaps ("inputs unchanged") and
ran the second round again. Its edit moved ``clkbuf_4_15__f_u_insert/entry_clk`` (7 flip-flops
over 57 ps) 54 um east and ``clkbuf_3_0_0_u_overflow/link_group[5].group_clk`` 20 um west,
changed the HB1xp67 to a BUFx2 (165.0 to 60.9 ps at its load) and the other driver to a BUFx3,
and left 8 nets to route. Setup and hold on the edit's estimate stayed at +6.98 and +5.57 ps.

The held route of those 8 nets did not converge: 159, 72, 45, 35, 35, 12, 12, 7 markers, then 7
or 8 up to the 25th iteration. The window check found 19 markers on 3 nets: corner spacing,
end-of-line keep-out and two shorts on M5 and M6, all between a routed net and a held one, on the
two nets of the moved ``link_group[5]`` buffer and on ``u_overflow/net58116``. The parent clock
net ``clknet_0_u_overflow/link_group[5].group_clk`` now runs from x = 25.7 to 87.2 um, since the
buffer moved away from the other buffers it feeds. The mend's first pass stayed at 15 markers
for 21 iterations and left 4 on 3 nets. Its second pass stopped at once::

    [ERROR DRT-0155] Guide in net clknet_0_u_overflow\/link_group\[5\].group_clk uses layer M8 (16)
    that is outside the allowed routing range [M2 (4), M7 (14)] with via access on [M1 (2)].

So A0 has no final database for the current sources, and ``make eco`` stops at
``eco2-mend``. The second round can route every signal net again instead (``ECO2_ROUTE=all``,
about 1 h 10 min as in the first round), which leaves no held wire to miss. Moving a clock buffer
by 54 um, as the edit did for ``entry_clk`` with only 7 flip-flops slightly over the aim, also
lengthens its parent net, and a smaller move or a new buffer beside the far flip-flops may be
the better fix. Neither has been tried.

Not done in this run
--------------------

A0's final database and sign-off on the current sources, B0 on it, the views, the release run.

