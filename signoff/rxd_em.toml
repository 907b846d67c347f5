include = "signoff/rxd_em.limits.toml"
design = "build/rxd_em/src/design.json"

# stage = groute judges the netlist of the global-routed database, for the
# logic checks ahead of routing.
[vars]
stage = "final"

[files]
synth = "build/rxd_em/synth.v"
odb = "build/rxd_em/$stage.odb"
gds = "build/rxd_em/final.gds"

# The block takes half of the 3% static IR drop and leaves the other half to the
# chip's grid, since the drops of the two levels add. A configuration cannot set
# a limit that its locked file sets, so the tighter bar is a goal on the figure.
[[goal]]
figure = "ir_drop_pct"
max = 1.5

# The hand-off views committed in views/rxd_em/ (make em-views writes them) are the
# ones that the flow builds from the final database.
[[rebuilt]]
committed = "views/rxd_em/rxd.lef"
built = "build/rxd_em/views/rxd.lef"

[[rebuilt]]
committed = "views/rxd_em/rxd_*.lib"
built = "build/rxd_em/views/rxd_*.lib"

[[macro]]
name = "fakeram_256x64"
model = ["build/rxd_em/src/sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/rxd_em/src/sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/rxd_em/src/sim/fakeram7_64x256.sv"]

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
names = ["hw_awsize", "hw_awburst", "hw_awlen[6]", "hw_awlen[7]"]
reason = "every burst is full-width INCR of at most 64 beats"

[[allow]]
what = "constant_output"
names = ["cq0_data[210]", "cq0_data[211]", "cq0_data[212]", "cq0_data[213]", "cq0_data[214]", "cq0_data[215]",
         "cq1_data[210]", "cq1_data[211]", "cq1_data[212]", "cq1_data[213]", "cq1_data[214]", "cq1_data[215]"]
reason = "the four completion status codes fit in the status field's two low bits"

[[allow]]
what = "unread_input"
names = ["rx_tkeep", "reg_addr[0]", "reg_addr[1]"]
reason = "the message length comes from the IP header, never from rx_tkeep; register addresses are word addresses"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.core_ack"]
reason = "four-phase handshake, request and acknowledge each through a two-stage rxd_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_rst_n", "u_core_reset_sync.stage"]
modes = ["func"]
reason = "asserted asynchronously, released through rxd_reset_sync"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["reg_side_rst_n", "u_reg_reset_sync.stage"]
modes = ["func"]
reason = "asserted asynchronously, released through rxd_reset_sync"

# The shift mode leaves scan_en free, so the synchronizers' flops take their
# reset there too.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_rst_n", "u_core_reset_sync.stage"]
modes = ["shift"]
reason = "in the shift mode as in the functional mode: asserted asynchronously, released through rxd_reset_sync"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["reg_side_rst_n", "u_reg_reset_sync.stage"]
modes = ["shift"]
reason = "in the shift mode as in the functional mode: asserted asynchronously, released through rxd_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_write", "u_regs.held_wdata", "u_regs.held_word"]
reason = "address, data and direction are held in reg_clk while the request is up, and the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
reason = "read data is held in the core while the acknowledge is up, and reg_clk takes it on the synchronized acknowledge"

# Scan ports are static in functional operation; their small budget only keeps
# the chain ends timed in that mode.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# The drop keeps the base's ports, pins, pin order and die.
[frozen]
start = "build/rxd/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
