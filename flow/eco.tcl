source flow/open.tcl
source flow/measure.tcl
source flow/clock_report.tcl
source flow/extract.tcl
source flow/eco_repairs.tcl

# PASSES
# The stage runs once on the detailed route (pass 1, checkpoint eco) and once
# more on that pass's route (ECO_PASS=2, checkpoint eco2). The second pass
# repairs what the first one's new route lost; where the first pass's route
# meets every target in this stage's view, it copies that database unchanged.
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
if {$eco_pass ni {1 2}} {
  error "ECO_PASS is $eco_pass: 1 or 2"
}
set eco_name [expr {$eco_pass == 1 ? "eco" : "eco2"}]
file delete -force $build_dir/${eco_name}_repaired.odb
open_checkpoint [expr {$eco_pass == 1 ? "droute" : "eco"}]
file mkdir $report_dir
rename_nets_named_like_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SETTINGS
# The route after the repairs takes every wire off and routes the block again
# in its guides, so even an unchanged net's extracted wire moves a little; the
# setup repair keeps a margin for that.
set eco_setup_margin 10                         ;# ps, on extracted parasitics
set eco_hold_margin 5                           ;# ps, on extracted parasitics
set eco_max_displacement {20 10}                ;# um, x and y
set eco_sram_lead 50.0                          ;# ps at the fast corner, 45 needed
set eco_sram_tap_distance 110.0                 ;# um, as in the global-route stage
set eco_design_margin 5                         ;# percent of the slew and capacitance limits

# GLOBAL ROUTE STATE AND PARASITICS
# The routed database keeps every net's guides; the global router takes them
# up again, so that the nets that the trims and repairs change get new guides
# and every other net keeps the guides that its wires were routed in. The
# wires are estimated from those guides with the global-route stage's layer
# figures, and the extraction is read over the estimate: every routed net then
# times on its extracted wires, and a net that a repair makes or changes gets
# an estimate from its new guides. With the extraction alone such a net had no
# parasitics at all (EST-0027), and on the routed LVT base the repairs' +0.1 ps
# in their own view came out at -63.7 ps once routed (runs/eco_carryover.rst).
#
# The repairs keep the global route up to date themselves while the guides'
# estimate is in use, as in the global-route stage. An incremental route of the
# stage's own, held open around them, failed on their new buffers (GRT-0228,
# GRT-0703), so each incremental route here closes before the next repair
# starts, and the last one only legalizes and routes what the repairs left.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
source flow/layer_rc.tcl
set eco_spef $build_dir/${eco_name}_routed.spef

# The guides' estimate, then the extraction's SPEF over it (read_extracted
# extracts and writes it once, on the routed wires).
proc eco_parasitics {{extract 0}} {
  global eco_spef
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  if {$extract} {
    read_extracted $eco_spef
  } else {
    foreach corner {slow fast} {
      read_spef -corner $corner $eco_spef
    }
    read_flow_constraints
  }
}

# An incremental global route around a change of the netlist, closed before
# the parasitics are read again.
proc eco_incremental {body} {
  global report_dir
  global_route -start_incremental
  uplevel 1 $body
  global_route -end_incremental -congestion_report_file $report_dir/${::eco_name}_congestion.rpt
  eco_parasitics
}

eco_parasitics 1
report_stage_summary ${eco_name}_routed
report_clock_arrivals $report_dir/${eco_name}_routed_clock.txt
puts [format "ECO SRAM lead %.1f ps at the fast corner on the extracted wires" [sram_clock_lead fast]]

# The second pass's own steps (flow/eco_pass2.tcl): it keeps the database
# where the first pass's route meets every target in this view, and it guards
# its repairs.
if {$eco_pass > 1} {
  source flow/eco_pass2.tcl
  eco_pass2_keep_if_met
}

# The routed database is legal, so this legalization should move nothing (its
# summary in the log says); it sets up the detailed placer, through which
# insert_buffer legalizes each new buffer while the guides' estimate is in use
# (without it the first trim stopped with a floating point exception in
# dpl::Opendp::pointOffMacro).
detailed_placement -max_displacement $eco_max_displacement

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

# SRAM SPREAD
# Each macro has a leaf of its own, and the earlier stages put trim buffers
# ahead of the leaves of the early macros until every macro lay within a few
# ps of the latest. In the first global route with several trim rounds most
# leaves carried five to seven trims and the two latest (the steerer's bank 0
# and 1, first halves) one or two, so that the trims set the whole branch late
# and its lead fell short. Here the macros are balanced to a target instead of
# to the latest: a macro later than the target loses trims, one earlier gains
# them, counted down to whole trims so that none passes the target. The target
# is the arrival that gives the wanted lead, or the earliest that every macro
# can reach with all its trims taken off, whichever is later. A BUFx2 trim on
# these leaves adds 9 to 10 ps at the fast corner on the extracted wires.
set eco_trim_step 9.5                           ;# ps at the fast corner

# The trims ahead of a leaf, nearest the leaf first.
proc sram_leaf_trims {leaf} {
  set trims {}
  set inst $leaf
  while {1} {
    set up ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set up [$iterm getInst]
      }
    }
    if {$up eq "" || ![string match sram_clock*trim* [$up getName]]} {
      return $trims
    }
    lappend trims $up
    set inst $up
  }
}

# The trim nearest the leaf leaves; its input net takes over the leaf.
proc remove_sram_trim {leaf} {
  set trim [lindex [sram_leaf_trims $leaf] 0]
  set out_net [[$trim findITerm Y] getNet]
  set in_net [[$trim findITerm A] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $trim
  odb::dbNet_destroy $out_net
}

lassign [arrival_stats [clk_flop_pins] fast] flop_mean
set plan {}
set floor -1e9
foreach entry [sram_arrivals] {
  lassign $entry pin arrival
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  set leaf [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  set count [llength [sram_leaf_trims $leaf]]
  lappend plan [list [get_full_name $pin] $leaf $arrival $count]
  set floor [expr {max($floor, $arrival - $eco_trim_step * $count)}]
}
set target [expr {max($floor, $flop_mean - $eco_sram_lead)}]
puts [format "ECO SRAM target %.1f ps at the fast corner (flop mean %.1f, earliest reachable %.1f)" \
  $target $flop_mean $floor]
# Trims come off first and go on after, each in an incremental route of its
# own: in one, the first insert_buffer after a removal stopped the stage with
# EST-0104 (inconsistent parasitics state), since a removal changes the
# database under the estimate.
set changes {}
foreach entry $plan {
  lassign $entry pin leaf arrival count
  set change [expr {max(-$count, int(floor(($target - $arrival) / $eco_trim_step)))}]
  if {$change != 0} {
    lappend changes [list $pin $leaf $change]
    puts [format "ECO %s at %.1f ps, %d trims, %+d" $pin $arrival $count $change]
  }
}
set added 0
set removed 0
eco_incremental {
  foreach entry $changes {
    lassign $entry pin leaf change
    for {set step 0} {$step < -$change} {incr step} {
      remove_sram_trim $leaf
      incr removed
    }
  }
}
puts "ECO SRAM trims removed: $removed"
eco_incremental {
  foreach entry $changes {
    lassign $entry pin leaf change
    lassign [$leaf getLocation] x y
    for {set step 0} {$step < $change} {incr step} {
      set index 0
      while {[$block findInst sram_clock_eco_trim_$index] ne "NULL" || [$block findNet sram_clock_eco_trim_${index}_clock] ne "NULL"} {
        incr index
      }
      insert_buffer -buffer_cell $sram_trim_buffer -load_pins [get_pins [$leaf getName]/A] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name sram_clock_eco_trim_$index -net_name sram_clock_eco_trim_${index}_clock
      incr added
    }
  }
}
puts "ECO SRAM clock trims: $added added, $removed removed"
lassign [arrival_stats [sram_clock_pins] fast] sram_mean sram_low sram_high
puts [format "ECO SRAM lead %.1f ps, spread %.1f ps at the fast corner after the trims" \
  [sram_clock_lead fast] [expr {$sram_high - $sram_low}]]

# SRAM LEAD
# The branch was set ahead of the flop mean on estimated wires. Where the
# extracted lead at the fast corner falls short, the branch root moves to the
# latest ungated tree net near it that still gives the lead; only the two tap
# nets change. The branch's input is that of the delay chain ahead of the root
# where there is one.
set lead [sram_clock_lead fast]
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
      if {(abs($x - $root_x) + abs($y - $root_y)) / double($dbu) > $eco_sram_tap_distance} continue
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
    error "no ungated tree net within $eco_sram_tap_distance um of the SRAM branch root"
  }
  set old_arrival [get_property [get_pins [$root getName]/A] arrival_min_rise]
  eco_incremental {
    [$root findITerm A] disconnect
    [$root findITerm A] connect $best
  }
  puts [format "ECO SRAM root moves to %s (%.1f ps, %.1f wanted), lead about %.1f ps" [$best getName] \
    $best_arrival $wanted [expr {$lead + $old_arrival - $best_arrival}]]
}


# REPAIR
# The routed wires stay in place for every net that the repairs leave alone.
# Hold repair may not break setup, as in the earlier stages.
set_max_fanout $max_fanout [current_design]
if {$eco_pass == 1} {
  eco_run_repair [list repair_design -slew_margin $eco_design_margin -cap_margin $eco_design_margin] error
  eco_run_repair [list repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100] error
  eco_run_repair [list repair_hold $eco_hold_margin] error
  eco_release_excluded
  puts "ECO: [eco_repair_outcome]"
} else {
  eco_pass2_repairs
}

# PLACEMENT
# Cells that the repairs kept are locked, so that only new and resized cells move.
# The incremental global route opened here gives the moved cells' nets new
# guides; it closes below, once the changed nets are known.
global_route -start_incremental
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
global_route -end_incremental -congestion_report_file $report_dir/${eco_name}_congestion.rpt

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

save_checkpoint ${eco_name}_repaired
