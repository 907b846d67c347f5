source flow/open.tcl
open_checkpoint place
read_flow_constraints
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# DESIGN RULES
set_max_fanout $max_fanout [current_design]
repair_design

# SETUP
# The cells are legalized first, so that timing repair sees them where they
# will stay. Only the slow corner can miss setup, so that is where it works.
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
global_connect

save_checkpoint repair
