source flow/open.tcl
open_checkpoint groute
set ::clock_tree_built 1
read_flow_constraints
file mkdir $report_dir

# DETAILED ROUTE
# The violations left after every fourth iteration are written beside the
# final report (droute_drc.rpt-N.rpt), so that the places that hold the route
# up can be read afterwards.
set_thread_count [expr {min($threads, $droute_threads)}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $report_dir/droute_drc.rpt -drc_report_iter_step 4 -droute_end_iter $droute_iterations -verbose 1

# ANTENNAS
# Each repair moves diodes into the rows, so the router runs again after it.
set round 0
while {[check_antennas -report_file $report_dir/droute_antennas.rpt] && $round < 3} {
  repair_antennas
  detailed_placement -max_displacement $max_displacement
  detailed_route -output_drc $report_dir/droute_drc.rpt -droute_end_iter $droute_iterations -verbose 1
  incr round
}
global_connect

save_checkpoint droute
