include = ["signoff/lanner_pifo.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

# The layout is A0's final database, the second ECO round's (variant base_eco2), or an earlier
# one (signoff run ... -D layout=base_eco for the first round, layout=base for the routed flow).
[vars]
layout = "base_eco2"

[files]
synth = "build/results/asap7/lanner_pifo/base/1_2_yosys.v"
odb = "build/results/asap7/lanner_pifo/$layout/6_final.odb"
gds = "build/results/asap7/lanner_pifo/$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = ["out_data[62]"]
reason = "bit 62 of an output word is 0 in both kinds that are sent (descriptor 00, read reply 10), as the interface's output words state"

[power]
workload = "test=workload"
