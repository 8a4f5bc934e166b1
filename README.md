# Lanner-PIFO

Lanner-PIFO is the push-in first-out egress scheduler of one 400G port of a data-center
switch. Descriptors arrive on a 64-bit valid/ready input, get a 32-bit rank from their flow's
state (fair queuing, deadline or strict priority), and wait in a sorted array of `DEPTH`
entries backed by a 1,024-entry overflow calendar in SRAM. Each egress credit sends the
smallest rank out on the 64-bit valid/ready output. Configuration reads and writes share the
same ports. The block is one flat level in ASAP7 at 900 MHz with twelve 128x64 SRAMs.

![Placed layout](doc/layout.png)

LAYOUT_CAPTION

## Targets and results

RESULTS_TABLE

STATUS_TEXT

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
