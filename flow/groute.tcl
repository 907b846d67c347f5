source flow/open.tcl
source flow/measure.tcl
source flow/clock_report.tcl
source flow/clock_clusters.tcl
open_checkpoint cts
# WIRE ESTIMATE
# From here on the guides' wires are estimated with each layer's resistance and
# capacitance per micron of guide as fitted to the extraction of a routed
# database of this block (flow/layer_rc.tcl, written by make correlate). With
# the platform's figures the worst routed paths read 50 to 85 ps slower
# extracted than estimated, most of it on long nets of upper layers (M3, M5,
# M7 fitted 15 to 47% above the platform's capacitance per micron).
source flow/layer_rc.tcl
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
# The clock tree stage's limits, with a wider slew margin: the worst routed
# paths of the base of 60be72c lost their setup behind weak gates on long nets
# near the slew limit (an AO221x1 at 251 ps estimated, 374 ps extracted, 64 ps
# lost on the path), where a few fF of extraction cost tens of ps. A target of
# 70% of the limit (224 ps at the slow corner) sizes or buffers those drivers
# before the timing repair.
set_max_fanout $max_fanout [current_design]
set design_slew_margin 30                      ;# percent
set design_cap_margin 10                       ;# percent
repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin
global_route -start_incremental
detailed_placement -max_displacement $repair_displacement
global_route -end_incremental -congestion_report_file $report_dir/groute_congestion_design.rpt

# SRAM BRANCH ON THE GUIDES
# The clock-tree stage sets the SRAM pins within a few ps of each other and
# about 70 ps ahead of the flop mean at FF, on placement estimates. On the
# guides the rebuilt base's pins lay 54 to 83 ps ahead (29.3 ps apart), and
# each read bit of a macro further ahead than its read paths' hold allows took
# hold buffers: 2,460 of that run's 3,317 sat on SRAM read data, whose setup
# had over 300 ps to spare at SS. So before the timing repair the early pins get
# trims, as in the ECO stage, and the lead is set again (below).
set groute_sram_lead 48.0                       ;# ps at the fast corner, 45 needed
set groute_sram_tolerance 5.0                   ;# ps at the fast corner, 15 allowed
set groute_trim_step 9.5                        ;# ps, one trim buffer at the fast corner
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -global_routing
puts [format "GROUTE SRAM lead %.1f ps at the fast corner on the guides" [sram_clock_lead fast]]

# The trims go on in rounds, each measured on the guides before the next. A
# trim's delay depends on where legalization puts it and on the wire to the
# leaf: with the layer figures of 60be72c and one round at a fixed 9.5 ps a
# trim, the drop's global route ended with its SRAM pins 46 ps apart at the
# fast corner. So each round counts its trims with the step that the previous
# round measured and rounds down, and a pin that a round put past the others is
# left for the next round to match.
set groute_trim_rounds 5
set trims {}
for {set round 1} {$round <= $groute_trim_rounds} {incr round} {
  set arrivals [sram_arrivals]
  set latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]
  set planned {}
  foreach entry $arrivals {
    lassign $entry pin arrival
    set early [expr {$latest - $arrival}]
    if {$early <= $groute_sram_tolerance} continue
    dict set planned [get_full_name $pin] [list $arrival [expr {max(1, int(floor($early / $groute_trim_step)))}] $early]
  }
  puts [format "GROUTE trim round %d: %d macro pins more than %.1f ps ahead of the latest, step %.1f ps" \
    $round [dict size $planned] $groute_sram_tolerance $groute_trim_step]
  if {[dict size $planned] == 0} break
  global_route -start_incremental
  dict for {pin plan} $planned {
    lassign $plan arrival count early
    set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] 0]
    set leaf [get_full_name [get_cells -of_objects $driver]]
    lassign [[$block findInst $leaf] getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
      set name sram_clock_groute_trim_[llength $trims]
      insert_buffer -buffer_cell $sram_trim_buffer -load_pins [get_pins $leaf/A] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_clock
      lappend trims $name
    }
    puts [format "GROUTE %s %.1f ps ahead of the latest, %d trims" $pin $early $count]
  }
  detailed_placement -max_displacement $repair_displacement
  # insert_buffer numbers the names that it is given, so the trims are found by
  # their prefix.
  foreach inst [$block getInsts] {
    if {[string match sram_clock_groute_trim_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/groute_congestion_sram.rpt
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  # The step that this round's trims gave, the median over the pins trimmed.
  set steps {}
  dict for {pin plan} $planned {
    lassign $plan arrival count
    lappend steps [expr {([get_property [get_pins $pin] arrival_min_rise] - $arrival) / $count}]
  }
  set steps [lsort -real $steps]
  set measured [lindex $steps [expr {[llength $steps] / 2}]]
  puts [format "GROUTE trim round %d: %.1f to %.1f ps a trim, median %.1f ps" $round \
    [lindex $steps 0] [lindex $steps end] $measured]
  if {$measured > 2.0} {
    set groute_trim_step $measured
  }
}
puts "GROUTE [llength $trims] SRAM clock trims"

# The lead is set again on the guides: delay buffers come off the chain ahead
# of the root, or go on, and the tap moves only when the chain alone can't give
# the lead. The root's pins are moved in the database, and the estimate from
# the guides alone leaves the changed nets stale for the repairs (EST-0104), so
# the placement estimate runs first.
estimate_parasitics -placement
estimate_parasitics -global_routing
global_route -start_incremental
# The trims make the branch longer (175 ps from the root to the latest macro at
# the fast corner in the first run with them), and the trunk net nearest the
# root (clock_trunk_2, 59 um away) then lies too late to give the lead: that
# run ended at 41.0 ps. The tap may go to the trunk net before it
# (clock_trunk_1, 101 um away, about 21 ps earlier), and the delay chain takes
# up what is too much.
set groute_sram_tap_distance 110.0              ;# um from the branch root to its tap net
set_sram_lead $groute_sram_lead $sram_delay_step $groute_sram_tap_distance {
  detailed_placement -max_displacement $repair_displacement
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sram_clock_delay_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/groute_congestion_sram.rpt
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  global_route -start_incremental
}
global_route -end_incremental -congestion_report_file $report_dir/groute_congestion_sram.rpt
estimate_parasitics -placement
estimate_parasitics -global_routing
read_flow_constraints
lassign [arrival_stats [sram_clock_pins] fast] sram_mean sram_low sram_high
puts [format "GROUTE SRAM lead %.1f ps, spread %.1f ps at the fast corner; lead %.1f ps at the slow corner" \
  [sram_clock_lead fast] [expr {$sram_high - $sram_low}] [sram_clock_lead slow]]

# TIMING
# The timing repair's resized cells and clones left slew misses on the guides
# (36 at the global route of 60be72c, worst 599 ps), which the design rule
# repair mends with the same margins. Its fanout repair can then put a small
# buffer on a critical net (a BUFx2 on 24 loads of hw_wready's enable cost
# 112 ps in the first run with it), so setup is repaired again after it, and
# hold last.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $groute_setup_margin -repair_tns 100
repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin
repair_timing -setup -setup_margin $groute_setup_margin -repair_tns 100
repair_hold $hold_margin
global_route -start_incremental
detailed_placement -max_displacement $repair_displacement
global_route -end_incremental -congestion_report_file $report_dir/groute_congestion_timing.rpt

# REPAIR AFTER LEGALIZATION
# The legalization of the repairs' cells and the incremental route of their
# nets took the base from -6.8 ps in the repairs' view to -40.0 ps, with 22
# slew misses on nets that the route sent round (runs/groute_margins.rst). One
# more pass of the same repairs on the new guides met its own view again, and
# its legalization moved cells by 804 um in all (4,315 um the first), which
# left -9.2 ps and no slew miss in a probe on that database.
estimate_parasitics -global_routing
repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin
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
