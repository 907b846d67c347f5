source flow/open.tcl
source flow/measure.tcl
source flow/clock_report.tcl
source flow/clock_clusters.tcl
open_checkpoint tree
read_flow_constraints
set block [ord::get_db_block]
set_wire_rc -clock -layer M5

# SRAM BRANCH
# The builder fails on a second tree in one session (CTS-0065), so this branch
# has a stage of its own.
clock_tree_synthesis -clk_nets sram_clock -root_buf $clock_root_buffer -buf_list $clock_buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_sram_clocks $sram_trim_buffer $sram_lead_target $sram_tap_distance
# The SRAM leaves drive a macro pin each, and the limit holds for them too.
set clock_slew_limit 90.0                      ;# ps at the slow corner, as in the tree stage
repair_clock_slew $clock_slew_limit 4
detailed_placement -max_displacement $repair_displacement
puts "CTS [expr {[fix_clock_cells clk] + [fix_clock_cells reg_clk]}] clock tree cells fixed in place"

# TIMING AFTER THE TREE
# The budgets count from the mean register arrival when the constraints are
# read, so the parasitics come first.
set ::clock_tree_built 1
estimate_parasitics -placement
read_flow_constraints
file mkdir $report_dir
report_clock_arrivals $report_dir/cts_clock.txt

# TIMING REPAIR
# The gate copies put new loads on the enable nets. Both corners are loaded, so
# setup is repaired at the slow one and hold at the fast one. Hold repair may
# not break setup, since a hold buffer on a shared input such as cq0_ready
# took 104 ps from every setup path through it.
# The fanout limit lives in the session's constraints, so it is set again in
# each stage that repairs. Slew and capacitance keep a margin for the step
# from estimated to extracted wires: a test-enable net of 71 loads that passed
# here read 441 ps at the typical corner once extracted, and one output 24.4 fF
# against 23.04.
set_max_fanout $max_fanout [current_design]
set design_slew_margin 10                      ;# percent
set design_cap_margin 10                       ;# percent
repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
repair_hold $hold_margin
detailed_placement -max_displacement $repair_displacement
check_placement -verbose
global_connect

save_checkpoint cts

# REPORTS
estimate_parasitics -placement
report_stage_summary cts
report_flop_spread $report_dir/cts_spread.txt
