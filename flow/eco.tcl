source flow/open.tcl
source flow/measure.tcl
source flow/clock_report.tcl
source flow/extract.tcl
open_checkpoint droute
file mkdir $report_dir
rename_nets_named_like_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SETTINGS
set eco_setup_margin 0                          ;# ps, on extracted parasitics
set eco_hold_margin 5                           ;# ps, on extracted parasitics
set eco_max_displacement {20 10}                ;# um, x and y
set eco_sram_lead 50.0                          ;# ps at the fast corner, 45 needed
set eco_design_margin 5                         ;# percent of the slew and capacitance limits

read_extracted $build_dir/eco_routed.spef
report_stage_summary eco_routed
report_clock_arrivals $report_dir/eco_routed_clock.txt

# GLOBAL ROUTE STATE
# The routed database keeps every net's guides. The router takes them up
# again here, so that the repairs' changed nets get new guides and every other
# net keeps the guides that its wires were routed in.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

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
proc guide_key {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $guides]
}

set nets_before [dict create]
set guides_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set nets_before [$net getName] [net_key $net]
  dict set guides_before [$net getName] [guide_key $net]
}

# SRAM LEAD
# The branch was set ahead of the flop mean on estimated wires. Where the
# extracted lead at the fast corner falls short, the branch root moves to the
# latest ungated tree net near it that still gives the lead; only the two tap
# nets change. The branch's input is that of the delay chain ahead of the root
# where there is one.
set lead [sram_clock_lead fast]
puts [format "ECO SRAM lead %.1f ps at the fast corner on the extracted wires" $lead]
if {$lead < $eco_sram_lead} {
  set root [sram_branch_head]
  lassign [$root getLocation] root_x root_y
  set branch [expr {[tcl::mathfunc::max {*}[lmap entry [sram_arrivals] {lindex $entry 1}]] \
    - [get_property [get_pins [$root getName]/A] arrival_min_rise]}]
  lassign [arrival_stats [clk_flop_pins] fast] mean
  set wanted [expr {$mean - $eco_sram_lead - $branch}]
  set best ""
  set best_arrival -1e9
  set earliest ""
  set earliest_arrival 1e9
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match *sram_clock* [$net getName]]} continue
    if {![ungated_tree_net $net]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      if {(abs($x - $root_x) + abs($y - $root_y)) / double($dbu) > $sram_tap_distance} continue
      set arrival [get_property [get_pins [[$iterm getInst] getName]/Y] arrival_min_rise]
      if {$arrival <= $wanted && $arrival > $best_arrival} {
        set best $net
        set best_arrival $arrival
      }
      if {$arrival < $earliest_arrival} {
        set earliest $net
        set earliest_arrival $arrival
      }
    }
  }
  if {$best eq ""} {
    set best $earliest
    set best_arrival $earliest_arrival
  }
  if {$best eq ""} {
    error "no ungated tree net within $sram_tap_distance um of the SRAM branch root"
  }
  set old_arrival [get_property [get_pins [$root getName]/A] arrival_min_rise]
  [$root findITerm A] disconnect
  [$root findITerm A] connect $best
  puts [format "ECO SRAM root moves to %s (%.1f ps, %.1f wanted), lead about %.1f ps" [$best getName] \
    $best_arrival $wanted [expr {$lead + $old_arrival - $best_arrival}]]
}

# SRAM SPREAD
# A macro pin ahead of the latest gets as many trim buffers ahead of its leaf
# as bring it nearest to the latest. A BUFx2 trim on these leaves adds 9 to
# 10 ps at the fast corner on the extracted wires.
set eco_sram_tolerance 5.0                      ;# ps at the fast corner, 15 allowed
set eco_trim_step 9.5                           ;# ps at the fast corner
set arrivals [sram_arrivals]
set latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]
set trims 0
foreach entry $arrivals {
  lassign $entry pin arrival
  set early [expr {$latest - $arrival}]
  if {$early <= $eco_sram_tolerance} continue
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  set leaf [get_full_name [get_cells -of_objects $driver]]
  lassign [[$block findInst $leaf] getLocation] x y
  for {set step 0} {$step < round($early / $eco_trim_step)} {incr step} {
    insert_buffer -buffer_cell $sram_trim_buffer -load_pins [get_pins $leaf/A] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name sram_clock_eco_trim_$trims -net_name sram_clock_eco_trim_${trims}_clock
    incr trims
  }
  puts [format "ECO %s %.1f ps ahead of the latest, %d trims" [get_full_name $pin] $early \
    [expr {round($early / $eco_trim_step)}]]
}
puts "ECO $trims SRAM clock trims"

# REPAIR
# The routed wires stay in place for every net that the repairs leave alone.
# Hold repair may not break setup, as in the earlier stages.
set_max_fanout $max_fanout [current_design]
repair_design -slew_margin $eco_design_margin -cap_margin $eco_design_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_hold $eco_hold_margin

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
proc changed_nets {} {
  global nets_before instances_before
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_key $net]}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        if {![dict exists $instances_before $inst_name] || [dict get $instances_before $inst_name] ne [instance_key [$iterm getInst]]} {
          set touched 1
          break
        }
      }
    }
    if {$touched} {
      lappend changed $net
    }
  }
  return $changed
}

set changed [changed_nets]
puts "ECO [llength $changed] nets changed"

# GUIDES AND WIRES
# The global router gives new guides to the nets that the repairs and the
# legalization changed and takes off their wires; every other net keeps the
# guides that it was routed in. (A first version made new guides for every
# net, and the repairs did not carry over to that route.) The detailed route
# runs in a session of its own, which does not hold the extracted parasitics
# (flow/eco_route.tcl).
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# The count of unchanged nets that the global router moved is reported; the
# detailed route takes every wire off in any case.
set changed_names [dict create]
foreach net $changed {
  dict set changed_names [$net getName] 1
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $changed_names [$net getName]]} continue
  if {![dict exists $guides_before [$net getName]] || [dict get $guides_before [$net getName]] ne [guide_key $net]} {
    incr rerouted
  }
}
puts "ECO $rerouted unchanged nets have new guides"
check_placement -verbose
global_connect

save_checkpoint eco_repaired
