include = ["signoff/lanner_pifo.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

# B0 is the ECO on A0's final database, the second ECO round's (variant base_eco2), or on an
# earlier one (signoff run ... -D a0=base -D b0=base_b0).
[vars]
a0 = "base_eco2"
b0 = "base_eco2_b0"

# A0's final netlist stands in for the synthesized one, so that equiv proves B0's netlist equal
# to A0's, scan chains included.
[files]
synth = "build/results/asap7/lanner_pifo/$a0/6_final.v"
odb = "build/results/asap7/lanner_pifo/$b0/6_final.odb"
gds = "build/results/asap7/lanner_pifo/$b0/6_final.gds"

# The SRAMs and the power grid are not covered here: eco/check_macros_grid.tcl compares them.
[frozen]
start = "build/results/asap7/lanner_pifo/$a0/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]

# B0's figures (10 ps of hold uncertainty, 90 ps on every net) stand in its SDC, which slack and
# electrical read. The locked limits bind first and can't be tightened here: an entry for clk
# with 10 ps passed the sdc check of an SDC with 5 ps (run 019).
[[mode]]
name = "func"
sdc = ["constraints/b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/b0_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan chains are stitched after placement in A0, whose final netlist is the reference here; the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = ["out_data[62]"]
reason = "bit 62 of an output word is 0 in both kinds that are sent (descriptor 00, read reply 10), as the interface's output words state"

[power]
workload = "test=workload"

# B0's own goals
[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# Moved cells against A0's placed cells, which are B0's less the added and plus the removed
[[goal]]
figure = "moved_pct_of_a0"
value = "100.0 * cells_moved / (placed_cells - cells_added + cells_removed)"
max = 2.0
