source flow/open.tcl
source flow/measure.tcl
source flow/clock_report.tcl
open_checkpoint droute
file mkdir $report_dir
set block [ord::get_db_block]

# EXTRACTION
# The port budgets take the mean clock arrival when the SDC is read, so the
# SPEF comes first.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/eco_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco_routed.spef
}
set ::clock_tree_built 1
read_flow_constraints
report_stage_summary eco_routed

# SNAPSHOT
# Nets whose pins changed or moved lose their wires before the router runs
# again, so they are found by comparing pins and placement before and after.
proc instance_key {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_key {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

set instances_before [dict create]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] [instance_key $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set nets_before [$net getName] [net_key $net]
}

# REPAIR
# The routed wires stay in place for every net that the repairs leave alone.
set eco_setup_margin 0                          ;# ps, on extracted parasitics
set eco_hold_margin 5                           ;# ps, on extracted parasitics
set eco_max_displacement {20 10}                ;# um, x and y
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations

# PLACEMENT
# Cells that the repairs kept are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $instances_before $name] \
      && [dict get $instances_before $name] eq [instance_key $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set failed [catch {detailed_placement -max_displacement $eco_max_displacement}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# A cell with no room in reach moves its neighbours too, whose nets are then
# counted as changed.
if {$failed} {
  detailed_placement -max_displacement $max_displacement
}

# CHANGED NETS
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_key $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![dict exists $instances_before $inst_name] || [dict get $instances_before $inst_name] ne [instance_key $inst]} {
        set touched 1
        break
      }
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
puts "ECO $changed nets lose their wires"

# GLOBAL ROUTE
# Incremental global routing of the changed nets had not ended after 45
# minutes against the guides of the routed nets, while a whole global route
# takes about four. New guides for every net leave the routed wires in place.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -congestion_report_file $report_dir/eco_congestion.rpt

# DETAILED ROUTE
set_thread_count [expr {min($threads, $droute_threads)}]
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $droute_iterations -verbose 1
set round 0
while {[check_antennas -report_file $report_dir/eco_antennas.rpt] && $round < 3} {
  repair_antennas
  detailed_placement -max_displacement $eco_max_displacement
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $droute_iterations -verbose 1
  incr round
}
check_placement -verbose
global_connect

save_checkpoint eco
