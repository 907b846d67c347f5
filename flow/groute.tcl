source flow/open.tcl
source flow/measure.tcl
source flow/clock_report.tcl
source flow/clock_clusters.tcl
open_checkpoint cts
set ::clock_tree_built 1
read_flow_constraints
file mkdir $report_dir

# LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# A route that still overflows after 30 rounds leaves its database and
# congestion report for the diagnosis and stops the flow.
pin_access
if {[catch {global_route -congestion_iterations 30 -congestion_report_file $report_dir/groute_congestion.rpt} message]} {
  write_db $build_dir/groute_failed.odb
  error $message
}

# The port budgets count from the mean register arrival with these wires.
estimate_parasitics -global_routing
read_flow_constraints

# DESIGN RULES
# The same limits and margins as at the clock tree stage.
set_max_fanout $max_fanout [current_design]
set design_slew_margin 10                      ;# percent
set design_cap_margin 10                       ;# percent
repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin
global_route -start_incremental
detailed_placement -max_displacement $repair_displacement
global_route -end_incremental -congestion_report_file $report_dir/groute_congestion_design.rpt

# TIMING
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $groute_setup_margin -repair_tns 100
repair_hold $hold_margin
global_route -start_incremental
detailed_placement -max_displacement $repair_displacement
global_route -end_incremental -congestion_report_file $report_dir/groute_congestion_timing.rpt
check_placement -verbose
global_connect

save_checkpoint groute

# REPORTS
estimate_parasitics -global_routing
read_flow_constraints
report_stage_summary groute
report_clock_arrivals $report_dir/groute_clock.txt
report_flop_spread $report_dir/groute_spread.txt
