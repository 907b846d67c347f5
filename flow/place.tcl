source flow/open.tcl
source flow/measure.tcl
open_checkpoint pdn
read_flow_constraints

# GLOBAL PLACEMENT
# Synthesis buffers go first; the repair stage buffers from the placement.
# The placer's own repairs stay virtual, which keeps it to minutes at this size.
remove_buffers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# A fuller core than planned still places, 8 points above its utilization.
set density [expr {max($place_density, [lindex [utilization] 2] + 0.08)}]
global_placement -timing_driven -keep_resize_below_overflow 0 -density $density

# SCAN CHAINS
source flow/scan_stitch.tcl

# Timing-driven placement and the scan ports add buffers.
global_connect

save_checkpoint place
