# Lanner-PIFO

Lanner-PIFO is the push-in first-out egress scheduler of one 400G port of a data-center
switch. Descriptors arrive on a 64-bit valid/ready input, get a 32-bit rank from their flow's
state (fair queuing, deadline or strict priority), and wait in a sorted array of `DEPTH`
entries backed by a 1,024-entry overflow calendar in SRAM. Each egress credit sends the
smallest rank out on the 64-bit valid/ready output. Configuration reads and writes share the
same ports. The block is one flat level in ASAP7 at 900 MHz with twelve 128x64 SRAMs.

![Routed layout, run 033](doc/layout.png)

The picture is A0's final database, the second round of the timing ECO (run 033), drawn by
`flow/routed_picture.tcl` with the supply nets hidden. West, the four flow-state SRAMs with the
ingress and rank unit; middle, the eight overflow SRAMs in two rows, each row in two facing
pairs, with the overflow control in the strip between the rows; east, the sorted array with the
egress's output side along the east pins. The die is 228.96 x 118.80 um.

## Targets and results

The design is not signed off. Commit 8d9723d mends three faults of per-flow order and finish
tags in the RTL, derates the SRAM's setup and hold checks by 10% as the specification states, and
times `scan_en` in shift mode. On A0's final database of those sources (run 033,
`runs/033-a0-second-round.rst`, commit 6e5df23) the whole sign-off run in both modes
(`signoff run signoff/lanner_pifo.toml -D layout=base_eco2 -j 10 --record`) gave `SIGNOFF PASS`,
28 checks passed, and the table gives its figures. The project's own layout check fails there on
the two clock aims (insertion and skew), as in release 1.0, and `signoff/pending` lists them.
The current sources differ from those of run 033 in the overflow calendar's step back (the
lower edge of the last bucket), the placer's step growth and cell padding, and the clock taps of
the SRAMs. Their detailed route stopped at 155 markers in run 034 (`runs/034-step-back-edge.rst`)
and reached none in run 035 (`runs/035-link-table-route.rst`), where the routed database gives
setup -32.11 ps and hold +1.22 ps on the flow's own extraction. Both ECO rounds then ran
(run 036, `runs/036-a0-eco-rounds.rst`). After the first, sign-off's extraction gives setup
+7.16 ps and hold +1.79 ps. The second round's edit moved 14 clock buffers of the gated trees
towards their sinks, and after its route hold is -41.93 ps on 35 endpoints, nearly all in the
overflow unit's link table. A0's final database of these sources therefore fails hold and was
not signed off, B0 has not been built on it, and `make signoff` has not run on them. Sign-off's
timing group on the two databases before it fails too: clock pins of the link table's gated
trees at 238.6 ps at TT against 60 ps, port-register skew of 69.5 ps against 55.6 ps, and hold
at -38.3 ps from `in_data` to a flow-state SRAM, so the next layout needs a new clock tree.
No layout whose ECO rounds read the functional SDC again (below) has finished. A tree with
sinks clustered within 20 um left the clock pins as they were at global routing (run 037,
`runs/037-cluster-diameter.rst`), and that setting was taken out again.
Run 038 (`runs/038-gated-trees.rst`) found the cause: the tree builder groups sinks by place
only on clock nets with more than 200 sinks, so behind each smaller clock gate it handed flops
to leaves without regard to place. The flow now wires those trees again by place on the
builder's own buffers (`flow/gated_leaves.tcl`). In a scratch copy at global routing no flop
clock pin was over 57 ps at SS and the port registers lay within 42.2 ps of their mean (the
tree of run 035: 123 pins, up to 230.4 ps, and 56.1 ps), while setup fell from -25.80 ps to
-52.85 ps (TNS -2,648.90 ps) and 21 clock-net inputs stayed over the SDC's 90 ps. The flow
with this tree (run 039, `runs/039-a0-gated-trees.rst`) gave the same figures at global
routing; its detailed route, ECO rounds and sign-off had not finished when this was written.

Release 1.0 (the sources of commit 6ca8aab) gave `SIGNOFF PASS` for A0 and B0 in its release
run (run 031), with each SRAM input checked against the library's 50 ps of setup and hold instead
of the derated 55 ps and no path from `scan_en` timed.

A0's final database is the routed flow with a timing ECO in two rounds (`make eco`, runs 032 and
033). In runs 032 and 033 each round read the routed flow's SDC, written after the clock tree;
`make eco` now reads the functional SDC again on the routed database first, so that the port
budgets count from the same mean clock arrival as sign-off's. The first round
repairs on sign-off's extraction, routes every signal net again on the kept
guides, and then swaps threshold-voltage flavours for slew and setup and gives drivers stronger
cells in place where every wire can stay (run 032: 775 cells added, 294 resized, 98 moved;
setup +6.98 ps, hold +5.57 ps). The second gives each driver whose loads are still over the data
transition aim the weakest stronger cell that brings them under, and moves a clock buffer whose
flip-flops' clock pins are over 57 ps at SS to their middle: in run 033 a BUFx2 for an HB1xp67
that the repair had used for slew, a BUFx3, and two clock-tree buffers moved 54 um and 20 um.
It then routes every signal net again on the kept guides (no marker after 13 iterations, 1 h 21
min at 12 threads). Routes of only the changed nets among held wires, held as special nets (run
032) or by their wire type (run 033), did not converge around the moved clock buffers;
`ECO2_ROUTE=held` still gives the second of them.

| target | specification | result | from |
|---|---|---|---|
| insert rate, sustained, overflow in use | 100% | 100% | run 033 whole sign-off run (bench) |
| dequeue rate, sustained, overflow in use | 100% | 100% | run 033 whole sign-off run (bench) |
| single-flow rate | at least 50% | 50% | run 033 whole sign-off run (bench) |
| eligible latency, idle | at most 7 cycles | 7 | run 033 whole sign-off run (bench) |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 for the current sources; the three survivors (5, 10 and 14) reach no port (run 025) | `signoff run ... --only lock,design,bench,mutants,coverage`, commit 00d5878 (run 034) |
| coverage, lines and branches | 90% | 99.8% and 99.8% for the current sources | `signoff run ... --only lock,design,bench,mutants,coverage`, commit 00d5878 (run 034) |
| size | about 50,000 cells planned | 66,409 cells at synthesis with the SRAMs for the current sources (the specification's Size section gives them by unit); 67,074 at 0ccacac, of which sign-off's size check counts 67,062 | run 034 synthesis at 00d5878; run 032 synthesis and run 033 whole sign-off run (size) |
| die outline | at most 27,201 um2 | 27,200 um2 (228.96 x 118.80 um, frozen) | run 033 whole sign-off run (goals) |
| starting utilization | 48% | 47.1% at the freeze; 44.8% for the current sources (open) | floorplan check at the freeze; run 034 floorplan check at global placement |
| setup at SS, 1.111 ns, 5% OCV | 0 at sign-off | +5.7 ps | run 033 whole sign-off run |
| hold at SS and FF, 5 ps uncertainty | 0 at sign-off | +3.8 ps (FF) | run 033 whole sign-off run |
| data transition | 120 ps | 116.6 ps at SS, none over at any corner | run 033 whole sign-off run |
| clock transition, port skew | sign-off's bars | 50.5 ps at TT (at most 60), port skew 27.7 ps at SS | run 033 whole sign-off run |
| clock insertion and skew at SS | 300 ps and 30 ps (aims) | 392.3 ps at most (338.9 ps mean) and 94.7 ps of skew (open) | run 033, `flow/check_layout.tcl` on the final database |
| SLVT share of cells | at most 28% | 23.8% | run 033, `flow/check_layout.tcl` |
| hold buffers | under 8% of cell area | 3.11% (4,458 buffers) | run 033, `flow/check_layout.tcl` |
| scan chains | 8, balanced | 8 of 952 or 953 flops; the shift simulation passes through all of them | `make check-scan` on run 033's final database |
| four-state check | no unknown control output after reset | passes | `make check-xcheck`, run 033 |
| static IR drop | at most 3% per rail, SRAMs at 2 mW | 2.53% on the worse rail, an estimate | run 033 whole sign-off run |
| detailed routing | no marker | none: both rounds' routes of every signal net ended at none (13 iterations each), and sign-off's own check found none | routes: runs 032 and 033; check: run 033 whole sign-off run |
| DRC and LVS | no class of error beyond a stock block's | both pass (DRC on 56 of 276 windows; LVS by tracing the GDS's metal to the cells' pins) | run 033 whole sign-off run |
| power at the workload | reported | 101.73 mW at TT, 83.7 mW of it in the SRAMs (an estimate) | run 033 whole sign-off run |

Figures that rest on the SRAM's typical-only Liberty (power, IR drop and every path through an
SRAM) are estimates. The open items are listed in `signoff/pending` and in runs/. The floorplan
check holds a miss open only while its figures stay within the row of `signoff/pending` that
lists it, and a fault that measured nothing fails.

The own checks that `make signoff` runs beside the sign-off command are the scan shift
simulation through every chain (`tests/scan`), the four-state simulation in Icarus
(`tests/xcheck`), `flow/check_layout.tcl` (utilization, SLVT share, hold-buffer share, clock
insertion and skew) and the floorplan check on the final database (`flow/check_floorplan.tcl`:
outline, bands, keep-outs, pin sides, chains, routing layers). On run 033's final database the
scan and four-state checks pass, the floorplan check reports only items listed in
`signoff/pending` (the bands and the starting utilization), and `flow/check_layout.tcl` fails
on its two clock aims (insertion and skew), which `signoff/pending` lists. The design is one flat
level, so there is no flat timing across a hierarchy to check.

B0, the revision for the updated aging guidance (10 ps of hold uncertainty, 90 ps of data
transition), is a script on A0's routed database in two rounds (`make b0`, configuration
`signoff/lanner_pifo_b0.toml`). In release 1.0, B0 gave `SIGNOFF PASS` with B0's configuration
on its final database, in the release run of run 031. B0 has not been built on the current
sources, and the figures below are release 1.0's. Its second
round now also routes again each net with a wire over a cell that it changed
(`flow/eco_wires_over.tcl`), which run 031 left to the mend.

- **First round** (`base_eco2_b0_1`, runs 028 and 030): A0's swap step at B0's limit, which
  changes no wire, then a repair of hold and slew on sign-off's extraction with a 5 ps margin
  (829 cells added, 710 resized, 224 moved). Among held wires the route of its changed nets left
  1,339 markers that the router does not see (run 026), so this round keeps the clock nets' wires
  and routes every data net again: no marker after 14 iterations in 89 minutes (run 030). The
  swaps after it bring setup from -68.8 ps back to +6.4 ps on the flow's extraction. 84 pins were
  still over 90 ps at SS after it (run 028 sign-off run).
- **Second round** (`base_eco2_b0`, B0's final database, run 031, `eco/b0_2.tcl`): each driver
  whose loads are over 85.5 ps on the first round's extracted wires takes the weakest stronger
  cell of its kind that brings them under (45 of 56), or a buffer at its place where it has none
  (10; one BUFx16f at 86.9 ps is left as it is). Only the 216 changed nets are routed. Every other
  wire is held for the route as a copy of wire type FIXED (`flow/eco_route_fixed.tcl`), which the router
  checks by every rule but does not move; the special-net hold of A0's second round left 105
  markers that the router had not reported (run 030). The route ended with no router marker in 18
  iterations (35 minutes); the check over the whole die in tiles found one short at a new buffer's
  pin, and one pass of the mend (`flow/eco_mend_fixed.tcl`, 5 nets routed again) cleared it. On the
  flow's extraction no pin is over 90 ps, setup is +6.39 ps and hold +2.02 ps.

The whole sign-off run with B0's configuration on its final database (run 031, release run) gave:

| target | B0 specification | before the script | result | from |
|---|---|---|---|---|
| setup at SS, 1.111 ns, 5% OCV | 0 at sign-off | +8.39 ps | +6.39 ps | run 031 release run |
| hold at SS and FF, 10 ps uncertainty | 0 at sign-off | -0.32 ps | +2.02 ps | run 031 release run |
| data transition | 90 ps | 12,610 pins between 90 and 120 ps (run 018, run 016's database) | no pin over; worst 87.1 ps at SS (u_overflow/_38858_/B3) | run 031 release run |
| moved cells | at most 2% of A0's placed cells | | 240, 0.299% | run 031 release run (frozen, goals) |
| equivalence with A0, frozen ports, pins, outline and clock tree | required | | pass | run 031 release run |
| routing, DRC, LVS | as A0 | | pass | run 031 release run |

The frozen check's counts are 839 cells added, 0 removed, 2,653 resized (the threshold-voltage
swaps included), 240 moved and 66,035 nets rerouted, since the first round routes every data net
again. Power at TT on the sustained workload is 101.45 mW, an estimate, since it rests on the SRAM's
typical-only model (run 031 release run). On B0's final database the scan shift simulation passes
through all eight chains, the SRAM and grid comparison with A0's final database passes, and
`flow/check_layout.tcl` fails only on the two clock aims that A0 also misses and
`signoff/pending` lists (insertion 391.1 ps, skew 90.4 ps; SLVT 24.8%, hold buffers 2.85%)
(run 031 release run). `make views-b0` built B0's ten views (run 031). `doc/integration.rst`
describes the block for chip integration and the views that `make views` builds.

## Release

The current sources have no release. **Release 1.0** is the release
run of run 031: `make signoff NUM_CORES=12` from a clean clone of
commit 5a4413b beside the project's folder, so that `lock` applies, with the build folder of run
030, where every stage up to B0's final database was kept. Both revisions give SIGNOFF PASS in the
same run. The design is not signed off in full, since `flow/check_layout.tcl` fails on A0 and B0
alike on the two clock aims, which stand in `signoff/pending` with their figures and the tries
made (runs 013, 016 and 022). The target therefore ends with an error. Its lines were:

    a0 signoff run: SIGNOFF PASS lanner_pifo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    a0 check-scan: PASS
    a0 check-xcheck: PASS
    a0 check-layout: FAIL
    a0 check-floorplan-final: PASS
    b0 build: PASS
    b0 signoff run: SIGNOFF PASS lanner_pifo_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    b0 b0-check-macros-grid: PASS
    b0 b0-check-scan: PASS
    b0 b0-check-layout: FAIL

The figures of both sign-off runs are in `runs/signoff.csv` (`--record`). `check-layout` reads
389.5 ps of insertion and 90.9 ps of skew on A0, and 391.1 ps and 90.4 ps on B0, against aims of
300 ps and 30 ps. A release run at commit 2d54e82 just before gave the same lines and figures but
for B0's sign-off, whose electrical check failed on its `signoff/pending` row, under which nothing
failed any more (SIGNOFF FAIL, 28 passed); commit 5a4413b takes the row out.
`signoff run signoff/lanner_pifo.toml -D layout=base_eco2 --release` on A0's final database gave
`SIGNOFF PASS` (29 passed, the record check included, which compares the figures with
`runs/signoff.csv`). B0's run with `--release` before its figures were in `runs/signoff.csv` gave
29 passed and failed only on the record check ("no row for lanner_pifo_b0"); with them committed
(commit 1baa8ed) it gave `SIGNOFF PASS` (30 passed). These two runs are not part of `make signoff`.

A rebuild from an empty folder takes about 4 h for A0 (run 029; the current sources' second
ECO round routes every signal net, about 1 h 30 min more, run 033). B0's first round then takes
about 1 h 45 min (runs 028 and 030), and its second round about 2 h at 12 threads (run 031:
edit 28 minutes, route 38, tile check 12, one mend pass 39, swaps and final 7). The release run
itself, with every stage kept, took 28 minutes (run 031). The release run therefore reuses the
build folder, where each stage is kept while the content of its inputs is unchanged (runs 027
and 029 show that the stages repeat exactly at 12 threads).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the design, one module per file (`lanner_pifo` is the top) |
| `sim/` | simulation models of the SRAM macro and the clock-gate cell |
| `tb/` | the self-checking top-level testbench and unit benches |
| `model/` | the Python reference model, which also generates `tests/cases/` |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | OpenROAD-flow-scripts configuration and our Tcl hooks |
| `eco/` | the B0 revision: its makefiles (`b0_1.mk` for the first round, `b0_2.mk` for the second, `b0.mk` for sign-off and checks), its scripts on A0's routed database, work list and SRAM and grid comparison |
| `signoff/` | sign-off configurations of A0 and B0, locked limits and the list of open items |
| `tests/` | directed cases, the four-state check, the scan shift check |
| `doc/` | specification, interface, design review, integration notes (reStructuredText) |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The build needs OpenROAD-flow-scripts with the asap7 platform (`FLOW_HOME`), OpenROAD,
Yosys, Verilator, Icarus Verilog, Python 3 and the `signoff` command, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: sign-off of sources and bench, the four-state check, the flow through global placement, early sign-off on the placed database, the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | one stage and those before it; a stage is redone when the content of its inputs changes |
| `make eco` | A0's timing ECO on the routed database in two rounds, ending in the flow variant `base_eco2`, which is A0's final database. The first round (`base_eco`): sign-off's extraction of the routed database (`make eco-parasitics`), the repair with its new guides (`make eco-edit`, kept in `6_0_edited.odb`), a detailed route of every signal net on the kept guides (`make eco-route`, kept in `6_1_route.odb`), and threshold-voltage swaps and stronger drivers in place (`make eco-swap`, `flow/eco_upsize.tcl`) |
| `make eco2` | the second round, into `base_eco2`: the weakest stronger cell that brings the loads of pins still over the slew aim under it, and a clock buffer whose flip-flops are over 57 ps at SS moved to their middle (`make eco2-edit`), a detailed route of every signal net again on the kept guides (`make eco2-route`, `flow/eco_route.tcl`; with `ECO2_ROUTE=held`, only the changed nets and those with a wire over a changed cell, with every other wire held by its wire type and a rule check around them, `flow/eco_route_fixed.tcl`, `flow/eco_route_check.tcl`), a mend of the nets in any marker left and of the wires over cells at a marker (`make eco2-mend`, `flow/eco_mend_fixed.tcl`; while markers stay on the mended nets it runs again on its own result, up to `ECO_MEND_PASSES`, 3), and the swaps |
| `make b0`, `make b0-signoff` | the B0 revision as the same kind of ECO on A0's final database in two rounds, and its sign-off with the B0 configuration and own checks (`B0_FROM=base` starts from the routed flow instead). The first round (`base_eco2_b0_1`): swaps at B0's limit, the repair on sign-off's extraction (`make b0-edit`), a route of every data net with the clock wires kept (`make b0-route`), and the swaps (`make b0-swap`). The second round (`base_eco2_b0`, B0's final database) is A0's second round at B0's limit, with a buffer for a driver that has no stronger cell (`make b0-2-edit`, `eco/b0_2.tcl`), and `make b0-2-route`, `make b0-2-mend`, with every other wire held by its wire type (`flow/eco_route_fixed.tcl`, `flow/eco_mend_fixed.tcl`) |
| `make views` | hand-off views of A0 and B0 into `build/views/` (see `doc/integration.rst`) |
| `make signoff` | every stage from a clean checkout to GDS and both rounds of A0's timing ECO, then `signoff run` with `--record` and the project's own checks on A0, then B0's build, `signoff run` and own checks; each log goes to `build/release/`, and one line for each result ends the output |
| `make check-scan`, `make check-xcheck`, `make check-layout`, `make check-floorplan-final` | one of the own checks, on A0's final database where it needs one |
| `make clock-report` | figures of the clock tree on the global route (`CLOCK_STAGE=cts`: on the tree's database) at the flow's slow corner: flop clock pins over 57 ps, clock-net input pins over the SDC's 90 ps, and the spread of the port registers' clock arrival around their mean (`flow/clock_report.tcl`; it judges nothing) |
| `make power-sources` | writes the IR-drop feed points from the power grid into `signoff/power_sources.toml` |
| `flow/routed_picture.tcl` | the routed-layout picture in `doc/layout.png` (`openroad -no_init -exit` with `LANNER_ODB` and `LANNER_PICTURE`, and `QT_QPA_PLATFORM=offscreen` without a display) |

`build/` holds every result. It may be a link to a folder outside the checkout.
