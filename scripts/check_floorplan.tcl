source flow/open.tcl
source flow/measure.tcl
source flow/pin_plan.tcl
if {[info exists ::env(PIN_FILE)]} {
  set pin_file $::env(PIN_FILE)
}
set checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "place"}]
open_checkpoint $checkpoint
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {item passed detail} {
  global failures
  puts [format "%-4s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr failures
  }
}

# UTILIZATION
lassign [utilization] cell_area free_area ratio
verdict utilization [expr {$ratio >= $utilization_min && $ratio <= $utilization_max}] \
  [format "%.1f%% (%.0f of %.0f um2), window %.0f%% to %.0f%%" [expr {100 * $ratio}] $cell_area $free_area \
    [expr {100 * $utilization_min}] [expr {100 * $utilization_max}]]

# MACROS AND KEEP-OUTS
set plan {}
foreach {column master half orientation pin_keepout} $macro_columns {
  dict set plan $master,$half [list $orientation $pin_keepout]
}
set blockages [lmap blockage [$block getBlockages] {box_microns [$blockage getBBox]}]
set rows [lmap row [$block getRows] {box_microns [$row getBBox]}]
set macros 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set name [$inst getName]
  set half "-"
  if {![dict exists $plan $master,$half]} {
    regexp {g_half\\?\[([0-9]+)\\?\]} $name -> half
  }
  if {![dict exists $plan $master,$half]} {
    verdict orientation 0 "$name has no place in the plan"
    continue
  }
  lassign [dict get $plan $master,$half] orientation pin_keepout
  verdict orientation [expr {[$inst getOrient] eq $orientation}] "$name [$inst getOrient], planned $orientation"

  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set west [expr {$orientation eq "R0" ? $pin_keepout : $side_keepout}]
  set east [expr {$orientation eq "R0" ? $side_keepout : $pin_keepout}]
  set strips [list \
    [list [expr {$x0 - $west}] $y0 $x0 $y1] \
    [list $x1 $y0 [expr {$x1 + $east}] $y1] \
    [list [expr {$x0 - $west}] [expr {$y0 - $side_keepout}] [expr {$x1 + $east}] $y0] \
    [list [expr {$x0 - $west}] $y1 [expr {$x1 + $east}] [expr {$y1 + $side_keepout}]]]
  set missing 0.0
  set rowed 0
  foreach strip $strips {
    lassign $strip sx0 sy0 sx1 sy1
    foreach box $rows {
      lassign $box rx0 ry0 rx1 ry1
      if {$rx0 < $sx1 && $sx0 < $rx1 && $ry0 < $sy1 && $sy0 < $ry1} {
        incr rowed
      }
    }
    set clipped {}
    foreach box $blockages {
      lassign $box bx0 by0 bx1 by1
      set cx0 [expr {max($sx0, $bx0)}]
      set cy0 [expr {max($sy0, $by0)}]
      set cx1 [expr {min($sx1, $bx1)}]
      set cy1 [expr {min($sy1, $by1)}]
      if {$cx0 < $cx1 && $cy0 < $cy1} {
        lappend clipped [list $cx0 $cy0 $cx1 $cy1]
      }
    }
    set missing [expr {$missing + ($sx1 - $sx0) * ($sy1 - $sy0) - [union_area $clipped]}]
  }
  verdict keep-out [expr {$missing < 1e-3 && $rowed == 0}] \
    [format "%s west %.1f east %.1f, %.3f um2 not blocked, %d rows inside" $name $west $east $missing $rowed]
}
verdict "macro count" [expr {$macros == 20}] "$macros macros"

# BASE MACROS
# The drop keeps the base's macro placement. With BASE_DB naming the base's
# database, every macro must stand where it stands there, in the same
# orientation.
if {[info exists ::env(BASE_DB)] && $::env(BASE_DB) ne ""} {
  source scripts/macro_places.tcl
  lassign [macro_differences $block $::env(BASE_DB)] compared moved
  verdict "base macros" [expr {$compared > 0 && [llength $moved] == 0}] \
    "$compared macros compared with $::env(BASE_DB), [llength $moved] differ[expr {[llength $moved] ? ": [lindex $moved 0]" : ""}]"
}

# PINS
set die [box_microns [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set planned {}
set entries [read_pin_plan $pin_file]
set edges {}
set misplaced 0
foreach entry $entries {
  lassign $entry edge pin anchor
  dict set planned $pin 1
  set bterm [$block findBTerm $pin]
  if {$bterm eq "NULL"} {
    verdict pin 0 "$pin in $pin_file is no port"
    incr misplaced
    continue
  }
  lassign [box_microns [$bterm getBBox]] x0 y0 x1 y1
  set actual [expr {$x0 == $die_x0 ? "west" : $x1 == $die_x1 ? "east" : $y0 == $die_y0 ? "south" : $y1 == $die_y1 ? "north" : "inside"}]
  if {$actual ne $edge} {
    verdict pin 0 "$pin on the $actual edge, planned $edge"
    incr misplaced
  }
  if {$anchor ne ""} {
    set length [expr {$edge in {west east} ? $die_y1 - $die_y0 : $die_x1 - $die_x0}]
    set position [expr {$edge in {west east} ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
    verdict "pin anchor" [expr {abs($position - $anchor * $length) < 0.5}] \
      [format "%s at %.2f um, planned %.2f" $pin $position [expr {$anchor * $length}]]
  }
  dict incr edges $actual
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![dict exists $planned [$bterm getName]]} {
    verdict pin 0 "[$bterm getName] missing from $pin_file"
    incr misplaced
  }
}
verdict pins [expr {$misplaced == 0}] "[llength $entries] planned in $pin_file, by edge: $edges"

# SCAN CHAINS
# Each chain is followed from its scan_in port through buffers to every SI.
proc next_scan_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set chained {}
set chain_domains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set flops 0
  set domains {}
  set ending ""
  while 1 {
    set loads [next_scan_loads $net]
    if {[llength $loads] != 1} {
      set ending "broken after $flops flops ([llength $loads] scan loads)"
      break
    }
    set load [lindex $loads 0]
    if {[string match *BTerm* $load]} {
      set ending [$load getName]
      break
    }
    set inst [$load getInst]
    if {[dict exists $chained [$inst getName]]} {
      set ending "loops at [$inst getName]"
      break
    }
    dict set chained [$inst getName] $chain
    dict set domains [clock_source [$inst findITerm CLK]] 1
    incr flops
    set net [[$inst findITerm QN] getNet]
  }
  set domains [dict keys $domains]
  dict set chain_domains $chain $domains
  verdict "scan chain" [expr {$ending eq "scan_out\[$chain\]" && [llength $domains] == 1}] \
    "$chain: $flops flops, domains $domains, ends at $ending"
}

set reg_chains [dict keys [dict filter $chain_domains value reg_clk]]
verdict "scan reg_clk" [expr {$reg_chains eq $scan_reg_chain}] "reg_clk alone in chain(s) $reg_chains"
set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    incr unchained
  }
}
verdict "scan coverage" [expr {$unchained == 0}] "[dict size $chained] scan flops chained, $unchained left out"

# ROUTING LAYERS
set top [$tech findLayer $max_routing_layer]
set limit [[$tech findLayer M7] getRoutingLevel]
verdict "routing layers" [expr {$top ne "NULL" && [$top getRoutingLevel] <= $limit}] \
  "signal routing $min_routing_layer to $max_routing_layer, limit M7"
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
        lappend high [$bterm getName]
      }
    }
  }
}
verdict "pin layers" [expr {[llength $high] == 0}] "[llength $high] signal pins above M7"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
