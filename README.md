# Lanner-PIFO

Lanner-PIFO is the push-in first-out egress scheduler of one 400G port of a data-center
switch. Descriptors arrive on a 64-bit valid/ready input, get a 32-bit rank from their flow's
state (fair queuing, deadline or strict priority), and wait in a sorted array of `DEPTH`
entries backed by a 1,024-entry overflow calendar in SRAM. Each egress credit sends the
smallest rank out on the 64-bit valid/ready output. Configuration reads and writes share the
same ports. The block is one flat level in ASAP7 at 900 MHz with twelve 128x64 SRAMs.

![Placed layout](doc/layout.png)

The picture is the placed design at `DEPTH` = 48 (run 004, commit 85a107c), drawn by
`flow/layout_picture.py` from `flow/layout_dump.tcl`: west, the four flow-state SRAMs with the
ingress (blue) and rank unit (violet); middle, the eight overflow SRAMs in two rows with the
overflow (green) and insert (yellow) logic between them; east, the sorted array (orange), with
the egress (red) at the east pins. The die is 228.96 x 118.80 um.

## Targets and results

| target | specification | result | from |
|---|---|---|---|
| insert rate, sustained, overflow in use | 100% | 100% | bench `workload`, commit 85a107c |
| dequeue rate, sustained, overflow in use | 100% | 100% | bench `workload`, commit 85a107c |
| single-flow rate | at least 50% | 50% | bench `single_flow`, commit 85a107c |
| eligible latency, idle | at most 7 cycles | 7 (6 unheld) | bench `latency`, commit 85a107c |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | `signoff --only mutants`, commit 85a107c |
| coverage, lines and branches | 90% | passed | `signoff --only coverage`, commit 85a107c |
| size | about 50,000 cells planned | 63,930 at `DEPTH` 48 (buffers and ties aside) | synthesis, commit 85a107c |
| starting utilization | 48% | 47.1% (core 224.64 x 114.48 um, frozen) | floorplan check, commit 85a107c |
| setup at SS, 1.111 ns, 5% OCV | no worse than -55 ps placed (sign-off: 0) | -40.8 ps, TNS -257 ps, after detailed placement | run 004 (row 7 of runs/runs.csv) |
| SLVT share of cells | at most 28% | 28.0% at synthesis | synthesis, commit 85a107c |
| scan chains | 8, balanced | 8 of 1,020 or 1,021 flops at global placement; shift simulation passed on the earlier depth-48 trial database (974 or 975 flops) | floorplan check, commit 85a107c; `tests/scan` |
| hold buffers, transition, IR drop, DRC, LVS | see the specification | not yet run | |

The design is not signed off. The RTL, the testbench (all nine runs pass) and the flow through
placement are in place, and placed setup timing at SS is within 41 ps of the 1.111 ns clock
with estimated parasitics. Clock tree, routing, GDS and the full sign-off run have not been
done yet. The open items are listed in `signoff/pending` and in runs/: the block is above its
planned size, and the placer folds the array so that other units' cells enter its band.
The floorplan check lists a topic named in `signoff/pending` as open instead of failing it.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the design, one module per file (`lanner_pifo` is the top) |
| `sim/` | simulation models of the SRAM macro and the clock-gate cell |
| `tb/` | the self-checking top-level testbench and unit benches |
| `model/` | the Python reference model, which also generates `tests/cases/` |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | OpenROAD-flow-scripts configuration and our Tcl hooks |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `tests/` | directed cases, the four-state check, the scan shift check |
| `doc/` | specification, interface, design review (reStructuredText) |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The build needs OpenROAD-flow-scripts with the asap7 platform (`FLOW_HOME`), OpenROAD,
Yosys, Verilator, Icarus Verilog, Python 3 and the `signoff` command, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: sign-off of sources and bench, the flow through global placement, early sign-off on the placed database, the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | one stage and those before it; a stage is redone when the content of its inputs changes |
| `make signoff` | every stage from a clean checkout to GDS, then `signoff run` and the project's own checks |

`build/` holds every result. It may be a link to a folder outside the checkout.
