019: B0's checks before its first database, and the views on run 008
=====================================================================

B0 has no database yet, because the ECO stage that it runs is being reworked to keep existing
routes. This record covers what could be tried without one: B0's sign-off configuration, the
comparison of SRAMs and supply wires, and the hand-off views, all on run 008's final database
(RTL 85a107c, flow 1d87035) or its synthesized netlist.

SRAM and grid comparison
------------------------

Sign-off's ``[frozen]`` table does not cover the SRAMs or the power grid.
``eco/check_macros_grid.tcl`` (``make b0-check-macros-grid``) reads A0's and B0's final
databases and compares every macro's master, origin, orientation and placement status, and every
shape of each supply net: special wires, their vias and the block pins. It prints each difference
and ends with ``check_macros_grid: FAIL`` and exit status 1.

We ran it on run 008's final database against itself, against a copy in which one VDD strap on
M7 (the east one, x = 223.432 to 223.976 um) was moved 0.54 um east with
``odb::dbSBox_destroy`` and ``odb::dbSBox_create``, and against a copy with one SRAM
(``u_flow_state/bank[0]``) unlocked, moved 0.054 um east and locked again. Each run took 7 s
and 1.0 GB::

    same database:
    check_macros_grid: 12 macros compared
    check_macros_grid: VDD, 36441 shapes unchanged
    check_macros_grid: VSS, 36046 shapes unchanged
    check_macros_grid: PASS                                   (exit 0)

    one strap moved:
    check_macros_grid: FAIL VDD, 1 of 36441 shapes gone and 1 new
        gone: M7 STRIPE 223432 2913 223976 116601
        new:  M7 STRIPE 223972 2913 224516 116601
    check_macros_grid: FAIL, 1 differences                    (exit 1)

    one SRAM moved:
    check_macros_grid: FAIL macro u_flow_state/bank\[0\].u_sram/u_macro was fakeregfile_128x64
        8154 60384 MY LOCKED, is fakeregfile_128x64 8208 60384 MY LOCKED
    check_macros_grid: FAIL, 1 differences                    (exit 1)

With no database at the given path it stopped with ``check_macros_grid: no database at ...``
(exit 1). The changed copies were scratch files in the build folder and are not kept.

Sign-off configuration
----------------------

``signoff validate signoff/lanner_pifo_b0.toml`` reads it as valid, ``signoff lock`` passes,
and ``signoff run signoff/lanner_pifo_b0.toml --only lock`` passes its one item. A first draft
set ``max_slew_ns = 0.090`` under ``[timing]``, which validate refused, since the locked limits
file already sets it. It also carried ``[[timing.clock]]`` entries for ``clk`` with 10 ps of hold
uncertainty. To see whether they bind, we ran ``--early`` on run 008's synthesized netlist with a
scratch copy of the configuration that pointed at A0's SDC (5 ps): ``sdc`` passed all 22 items,
``uncertainty/func`` and ``uncertainty/shift`` among them. The locked entries bind first, so
those entries were dropped, and B0's figures are carried by its SDC alone, which slack and
electrical read. The configuration as committed then ran ``--early`` on the same netlist in
94 s: lock, exceptions (3 items), constrained (19) and sdc (22) passed, placement had nothing to
judge, with one note that ``design.json`` names ``constraints/func.sdc`` as the flow's SDC.
No other check ran.

B0's constraints on a routed database
-------------------------------------

``eco/b0.tcl``, the first step of ``make b0``, ran once through the flow's ``run`` target on a
scratch copy of run 008's final database, its SDC and SPEF (variant ``b0_trial``, 4 threads,
136 s, 2.6 GB). It wrote ``6_0_routed.sdc`` with 10 ps of hold uncertainty, 90 ps on the design
and on the clock, and the false path from ``scan_en``, and with both corners loaded it read
setup -355.52 ps and hold -79.02 ps, as run 018 did. The ECO stage did not run after it.

Views on run 008's database
---------------------------

``make views-a0 VIEWS_A0_RESULTS=...`` built A0's views from run 008's results folder in about
four and a half minutes at 4 threads, with sessions of 1.0 to 1.6 GB. Each Liberty file has 76
setup and 76 hold arcs (every input except ``scan_en``, which functional mode holds at 0) and 73
clock-to-output arcs (every output except ``out_data[62]``, a constant). From ``clk`` to
``out_data[5]`` with 1.44 fF, the SS view gives 463.5 ps and the FF view 270.3 ps, so each view
has its own corner's clock-to-output. The written SDC of each mode holds its case analysis, the
derates and both transition limits. B0's views were not built, since there is no B0 database.
