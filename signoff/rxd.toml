include = "signoff/rxd.limits.toml"
design = "design.json"

# stage = groute judges the netlist of the global-routed database, for the
# logic checks ahead of routing.
[vars]
stage = "final"

[files]
synth = "build/rxd/synth.v"
odb = "build/rxd/$stage.odb"
gds = "build/rxd/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in layout; scan_en is held low in functional operation"

[[allow]]
what = "constant_output"
names = ["ev_valid", "ev_cqn", "hw_awsize", "hw_awburst", "hw_awlen[6]", "hw_awlen[7]"]
reason = "the event port is tied off in the base revision; every burst is full-width INCR of at most 64 beats"

# Scan ports are static in functional operation; their small budget only keeps
# the chain ends timed in that mode.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
