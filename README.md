# Lanner-PIFO

Lanner-PIFO is the push-in first-out egress scheduler of one 400G port of a data-center
switch. Descriptors arrive on a 64-bit valid/ready input, get a 32-bit rank from their flow's
state (fair queuing, deadline or strict priority), and wait in a sorted array of `DEPTH`
entries backed by a 1,024-entry overflow calendar in SRAM. Each egress credit sends the
smallest rank out on the 64-bit valid/ready output. Configuration reads and writes share the
same ports. The block is one flat level in ASAP7 at 900 MHz with twelve 128x64 SRAMs.

![Routed layout, run 016](doc/layout.png)

The picture is run 016's routed database (commit 5d6fb35), drawn by `flow/routed_picture.tcl`
with the supply nets hidden. West, the four flow-state SRAMs with the ingress and rank unit;
middle, the eight overflow SRAMs in two rows, each row in two facing pairs, with the overflow
control in the strip between the rows; east, the sorted array with the egress's output side
along the east pins. The die is 228.96 x 118.80 um.

## Targets and results

The design is not signed off. Run 016 took the current RTL (rank classes, the counter stop and
the order of equal ranks at the refill buffer) through every stage to a routed database with no
router marker, and the whole `signoff run` in both modes read it (commit 5d6fb35, 14 min at
`-j 14`): 24 checks passed, among them DRC, LVS, IR drop, the clock, power, gatesim, rtl and
equiv. Setup (-9.1 ps on 4 endpoints) and data transition (652 pins over 120 ps at SS) are
open there.

A0's final database is the timing ECO's (`make eco`). Its first full run on run 016's database
(run 021) routed every data net again with no router marker, and sign-off passed setup
(+1.4 ps) and hold (+6.6 ps) on it. That database failed routing, DRC and LVS, because the route
step extracted before it wrote the database and so dropped the router's patches, and 138 pins
were still over 120 ps at SS. The step now writes first, gives the constant nets of array
block 0 a tie cell at each load, repairs 10% under the limit and swaps drivers to faster
threshold-voltage flavours after the route. The ECO with these changes has not finished a route
yet, so the table below still gives run 016's figures where run 021 did not improve on them.

| target | specification | result | from |
|---|---|---|---|
| insert rate, sustained, overflow in use | 100% | 100% | run 016 whole sign-off run (bench) |
| dequeue rate, sustained, overflow in use | 100% | 100% | run 016 whole sign-off run (bench) |
| single-flow rate | at least 50% | 50% | run 016 whole sign-off run (bench) |
| eligible latency, idle | at most 7 cycles | 7 | run 016 whole sign-off run (bench) |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | `signoff --only mutants`, commit d8979d9 |
| coverage, lines and branches | 90% | 99.8% and 99.8% | `signoff --only coverage`, commit d8979d9 |
| size | about 50,000 cells planned | 67,425 cells at synthesis (the specification's Size section gives them by unit) | run 016 whole sign-off run (size) |
| die outline | at most 27,201 um2 | 27,200 um2 (228.96 x 118.80 um, frozen) | run 016 whole sign-off run (goals) |
| starting utilization | 48% | 47.1% at the freeze; 45.3% for the current RTL (open) | floorplan check at the freeze; run 016 floorplan check |
| setup at SS, 1.111 ns, 5% OCV | 0 at sign-off | -9.1 ps on 4 of 16,514 endpoints; +1.4 ps after the ECO, on a database that fails routing | run 016 and run 021 whole sign-off runs |
| hold at SS and FF, 5 ps uncertainty | 0 at sign-off | +3.6 ps; +6.6 ps after the ECO | run 016 and run 021 whole sign-off runs |
| data transition | 120 ps | 652 pins over at SS, 39 at TT and FF, the worst 399.6 ps; 138 at SS after the ECO, the worst 407.2 ps on a constant net (open) | run 016 and run 021 whole sign-off runs |
| clock transition, port skew | sign-off's bars | 55.6 ps at TT (at most 60), port skew 28.1 ps at SS | run 016 whole sign-off run |
| clock insertion and skew at SS | 300 ps and 30 ps (aims) | 389.8 ps at most and 90.3 ps of skew (open) | run 016, `flow/check_layout.tcl` on the final database |
| SLVT share of cells | at most 28% | 23.7% | run 016, `flow/check_layout.tcl` |
| hold buffers | under 8% of cell area | 2.86% (4,075 buffers) | run 016, `flow/check_layout.tcl` |
| scan chains | 8, balanced | 8 of 952 or 953 flops; the shift simulation passes through all of them | `make check-scan` on run 016's final database |
| four-state check | no unknown control output after reset | passes | `make check-xcheck`, run 016 |
| static IR drop | at most 3% per rail, SRAMs at 2 mW | 2.67% (VDD) and 2.09% (VSS), an estimate | run 016 whole sign-off run |
| detailed routing | no marker | none after 17 iterations (1 h 42 min at 12 threads); the ECO's route none after 14 (2 h 22 min), but its database lost the patches (open) | run 016, run 021 |
| DRC and LVS | no class of error beyond a stock block's | both pass (DRC on 56 of 276 windows; LVS by tracing the GDS's metal to the cells' pins); both fail on the ECO's database without its patches (open) | run 016 and run 021 whole sign-off runs |
| power at the workload | reported | 101.34 mW at TT, 83.7 mW of it in the SRAMs (an estimate) | run 016 whole sign-off run |

Figures that rest on the SRAM's typical-only Liberty (power, IR drop and every path through an
SRAM) are estimates. The open items are listed in `signoff/pending` and in runs/. The floorplan
check lists a topic named in `signoff/pending` as open instead of failing it.

The own checks that `make signoff` runs beside the sign-off command are the scan shift
simulation through every chain (`tests/scan`), the four-state simulation in Icarus
(`tests/xcheck`), `flow/check_layout.tcl` (utilization, SLVT share, hold-buffer share, clock
insertion and skew) and the floorplan check on the final database (`flow/check_floorplan.tcl`:
outline, bands, keep-outs, pin sides, chains, routing layers). On run 016 the scan and
four-state checks pass, and the other two report only the items listed in `signoff/pending`
(clock insertion and skew, the bands and the starting utilization). The design is one flat
level, so there is no flat timing across a hierarchy to check.

B0, the revision for the updated aging guidance (10 ps of hold uncertainty, 90 ps of data
transition), is a script on A0's routed database (`make b0`, configuration
`signoff/lanner_pifo_b0.toml`). Its work list on run 016's database (run 018's record) is one hold
endpoint at FF (-1.4 ps) and 12,610 data pins between 90 and 120 ps at SS on 1,813 nets. B0
runs the same ECO scripts as A0's timing ECO, at 90 ps, and has not been built yet, since A0
has no signed-off database. `doc/integration.rst` describes the block
for chip integration and the views that `make views` builds.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the design, one module per file (`lanner_pifo` is the top) |
| `sim/` | simulation models of the SRAM macro and the clock-gate cell |
| `tb/` | the self-checking top-level testbench and unit benches |
| `model/` | the Python reference model, which also generates `tests/cases/` |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | OpenROAD-flow-scripts configuration and our Tcl hooks |
| `eco/` | the B0 revision: its script on A0's routed database, work list and SRAM and grid comparison |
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
| `make eco` | A0's timing ECO on the routed database, into the flow variant `base_eco`, which is A0's final database: sign-off's extraction of the routed database (`make eco-parasitics`), the repair with its new guides (`make eco-edit`, kept in `6_0_edited.odb`), a detailed route of every data net on the kept guides, and threshold-voltage swaps for the slew left after it |
| `make b0`, `make b0-signoff` | the B0 revision as the same kind of ECO on A0's final database, and its sign-off with the B0 configuration and own checks (`B0_FROM=base` starts from the routed flow instead) |
| `make views` | hand-off views of A0 and B0 into `build/views/` (see `doc/integration.rst`) |
| `make signoff` | every stage from a clean checkout to GDS and A0's timing ECO, then `signoff run` and the project's own checks on A0, then B0 and its sign-off (`make b0-signoff`) |
| `make check-scan`, `make check-xcheck`, `make check-layout`, `make check-floorplan-final` | one of the own checks, on A0's final database where it needs one |
| `make power-sources` | writes the IR-drop feed points from the power grid into `signoff/power_sources.toml` |
| `flow/routed_picture.tcl` | the routed-layout picture in `doc/layout.png` (`openroad -no_init -exit` with `LANNER_ODB` and `LANNER_PICTURE`) |

`build/` holds every result. It may be a link to a folder outside the checkout.
