# LEAF CLUSTERS
# Every register of a clock sits in a cluster of at most clock_cluster_size
# flops within a box of clock_cluster_span um (width plus height), cut from
# its gate's (or the free clock's) registers by halving the longer side of
# their box. Each cluster gets its own driver at its centre: a copy of its
# clock gate, or a leaf buffer for free registers. The root tree then sees only
# cluster drivers, all one stage above similar loads. A box is not cut for
# its size alone where a part would keep fewer than clock_cluster_minimum
# flops, since a copy driving one or two flops came out 20 ps early and the
# gate has no weaker cell. A box wider than span_max is cut all the same: gate
# copies of 8 flops over 90 to 115 um read 70 to 150 ps at their clock pins at
# the typical corner once routed, against sign-off's 60, at the largest gate.
proc split_cluster {entries size span {span_max 1e12}} {
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [expr {int(ceil([llength $entries] / double($size)))}]
  set extent [expr {$width + $height}]
  if {$count <= 1 && ($extent <= $span || ([llength $entries] < 2 * $::clock_cluster_minimum && $extent <= $span_max)
      || [llength $entries] < 2)} {
    return [list $entries]
  }
  set count [expr {max($count, 2)}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $entries]
  set low [expr {$count / 2}]
  set cut [expr {int(round([llength $sorted] * double($low) / $count))}]
  return [concat [split_cluster [lrange $sorted 0 [expr {$cut - 1}]] $size $span $span_max] \
    [split_cluster [lrange $sorted $cut end] $size $span $span_max]]
}

proc register_clusters {net size} {
  set entries {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    lappend entries [list $iterm $x $y]
  }
  if {[llength $entries] == 0} {
    return {}
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [split_cluster $entries $size [expr {$::clock_cluster_span * $dbu}] [expr {$::clock_cluster_span_max * $dbu}]]
}

proc cluster_centre {cluster} {
  set x 0.0
  set y 0.0
  foreach entry $cluster {
    set x [expr {$x + [lindex $entry 1]}]
    set y [expr {$y + [lindex $entry 2]}]
  }
  return [list [expr {round($x / [llength $cluster])}] [expr {round($y / [llength $cluster])}]]
}

proc place_at {inst centre} {
  lassign $centre x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# The gate keeps its first cluster; every other cluster gets a copy with the
# same enable and test inputs.
proc clone_gate {gate size} {
  set block [ord::get_db_block]
  $gate swapMaster [[ord::get_db] findMaster [lindex $::clock_gate_sizes 0]]
  set gated_net [[$gate findITerm GCLK] getNet]
  set clusters [register_clusters $gated_net $size]
  set copies 0
  foreach cluster $clusters {
    if {$copies == 0} {
      place_at $gate [cluster_centre $cluster]
      incr copies
      continue
    }
    set name "[$gate getName]_copy_$copies"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach entry $cluster {
      set sink [lindex $entry 0]
      $sink disconnect
      $sink connect $net
    }
    place_at $copy [cluster_centre $cluster]
    incr copies
  }
  return [llength $clusters]
}

proc buffer_free_registers {root_net buffer size prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set index 0
  foreach cluster [register_clusters $root_net $size] {
    set leaf [odb::dbInst_create $block $master ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_${index}_clock]   ;# a wire and a cell of one name stop Verilog readers
    $net setSigType CLOCK
    [$leaf findITerm A] connect $root_net
    [$leaf findITerm Y] connect $net
    foreach entry $cluster {
      set sink [lindex $entry 0]
      $sink disconnect
      $sink connect $net
    }
    place_at $leaf [cluster_centre $cluster]
    incr index
  }
  return $index
}

proc cluster_clock {root_net buffer size prefix} {
  set gates {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set gated 0
  foreach gate $gates {
    incr gated [clone_gate $gate $size]
  }
  set free [buffer_free_registers $root_net $buffer $size $prefix]
  puts "CTS [$root_net getName]: [llength $gates] gates drive $gated clusters, $free leaf buffers drive free registers"
}

proc cluster_drivers {} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input CLK
      set output GCLK
    } elseif {[regexp {^(reg_)?clock_leaf_} [$inst getName]]} {
      set input A
      set output Y
    } else {
      continue
    }
    if {[clock_source [$inst findITerm $input]] ne "clk"} continue
    lappend drivers [list $inst $output]
  }
  return $drivers
}

# ROOT TREE
# The cluster drivers are halved clock_tree_depth times by the longer side of
# their box. Each final part gets a tap buffer at its centre, and each halving
# a buffer at its branch point, so that every tap sits the same number of
# stages and nearly the same length of wire below the top.
proc build_clock_tree {root_net depth tap_buffer node_buffer prefix} {
  set entries {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend entries [list $iterm $x $y]
  }
  set ::clock_tree_children [dict create]
  set ::clock_tree_count 0
  set ::clock_blocked_boxes [blocked_boxes]
  set top [tree_node $entries $depth $tap_buffer $node_buffer $prefix]
  [lindex $top 0] connect $root_net
  puts "CTS [$root_net getName]: [llength $entries] cluster drivers under $::clock_tree_count tree buffers in $depth halvings"
  return [[lindex $top 0] getInst]
}

proc tree_node {entries depth tap_buffer node_buffer prefix} {
  if {$depth == 0} {
    set master $tap_buffer
    set children $entries
    set centre [cluster_centre $entries]
    set below 0.0
    foreach entry $entries {
      set below [expr {$below + abs([lindex $entry 1] - [lindex $centre 0]) + abs([lindex $entry 2] - [lindex $centre 1])}]
    }
    set below [expr {$below / [llength $entries]}]
  } else {
    set parts [split_cluster $entries [expr {([llength $entries] + 1) / 2}] 1e12]
    if {[llength $parts] != 2} {
      error "cannot halve [llength $entries] cluster drivers"
    }
    set children [lmap part $parts {tree_node $part [expr {$depth - 1}] $tap_buffer $node_buffer $prefix}]
    set master $node_buffer
    lassign [branch_point {*}[lrange [lindex $children 0] 1 3] {*}[lrange [lindex $children 1] 1 3]] x y below
    set centre [list $x $y]
  }
  set block [ord::get_db_block]
  set name ${prefix}_${depth}_$::clock_tree_count
  incr ::clock_tree_count
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach entry $children {
    set sink [lindex $entry 0]
    $sink disconnect
    $sink connect $net
  }
  place_at $inst $centre
  dict set ::clock_tree_children $name [lmap entry $children {[[lindex $entry 0] getInst] getName}]
  return [list [$inst findITerm A] {*}$centre $below]
}

# TRUNK
# The top of the tree stands near the middle of the die, far from the clock
# input, so the trunk between them is buffered every clock_trunk_step um.
proc buffer_trunk {top buffer step} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set root_net [[$top findITerm A] getNet]
  lassign [start_of_net $root_net] xa ya
  lassign [$top getLocation] xb yb
  set length [expr {(abs($xb - $xa) + abs($yb - $ya)) / double($dbu)}]
  set count [expr {int(ceil($length / $step)) - 1}]
  set load [$top findITerm A]
  for {set i $count} {$i >= 1} {incr i -1} {
    set x [expr {($xa + ($xb - $xa) * $i / ($count + 1.0)) / $dbu}]
    set y [expr {($ya + ($yb - $ya) * $i / ($count + 1.0)) / $dbu}]
    insert_buffer -buffer_cell $buffer -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] \
      -location [list $x $y] -buffer_name clock_trunk_$i -net_name clock_trunk_${i}_clock
    set net [$load getNet]
    $net setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set load [[$iterm getInst] findITerm A]
      }
    }
  }
  [$load getNet] setSigType CLOCK
  puts [format "CTS trunk of %.0f um from the clock input takes %d buffers" $length $count]
}

proc start_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "[$net getName] has no driver"
}

# BRANCH POINTS
# A branch point is placed so that the wire from it down to the taps is equally
# long through both children, counting the wire that each child already has
# below it. Where that point lies on a macro or its keep-out, the nearest such
# point off it is taken, so that legalization does not move the buffer toward
# one child.
proc blocked_boxes {} {
  set boxes {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc blocked {x y} {
  foreach box $::clock_blocked_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc branch_point {xa ya below_a xb yb below_b} {
  set span [expr {abs($xb - $xa) + abs($yb - $ya)}]
  set reach [expr {min(max(($span + $below_b - $below_a) / 2.0, 0.0), $span)}]
  set below [expr {max($reach + $below_a, $span - $reach + $below_b)}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x0 [expr {min($xa, $xb)}]
  set y0 [expr {min($ya, $yb)}]
  set width [expr {abs($xb - $xa)}]
  set height [expr {abs($yb - $ya)}]
  set middle_x [expr {($xa + $xb) / 2.0}]
  set middle_y [expr {($ya + $yb) / 2.0}]
  set best ""
  set best_cost 1e18
  set steps 30
  for {set i 0} {$i <= $steps} {incr i} {
    for {set j 0} {$j <= $steps} {incr j} {
      set px [expr {round($x0 + $width * $i / double($steps))}]
      set py [expr {round($y0 + $height * $j / double($steps))}]
      set error [expr {abs(abs($px - $xa) + abs($py - $ya) - $reach)}]
      set cost [expr {$error * 10 + abs($px - $middle_x) + abs($py - $middle_y) + ([blocked $px $py] ? 1e15 : 0)}]
      if {$cost < $best_cost} {
        set best [list $px $py]
        set best_cost $cost
      }
    }
  }
  return [list {*}$best $below]
}

# SIBLING BALANCE
# Children of one tree buffer should reach their registers together. A child
# whose registers arrive late at both corners takes the next larger cell of its
# kind, one early at both the next smaller. A child that is late at one corner
# and early at the other is left alone, and no cell changes direction, so the
# passes settle.
# The tree's parents and children, read back from the database in a later stage
proc read_tree_children {} {
  set ::clock_tree_children [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_tree_* [$inst getName]]} continue
    set children {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set child [$iterm getInst]
      if {[string match clock_tree_* [$child getName]] || [regexp {^(reg_)?clock_leaf_} [$child getName]]
          || [string match ICG* [[$child getMaster] getName]]} {
        lappend children [$child getName]
      }
    }
    dict set ::clock_tree_children [$inst getName] $children
  }
}

proc register_arrivals {} {
  set arrivals [dict create]
  foreach driver [cluster_drivers] {
    lassign $driver inst output
    set slow 0.0
    set fast 0.0
    set count 0
    foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [get_pins [[$iterm getInst] getName]/CLK]
      set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
      set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
      incr count
    }
    if {$count} {
      dict set arrivals [$inst getName] [list $slow $fast $count]
    }
  }
  return $arrivals
}

proc subtree_arrival {name arrivals} {
  if {[dict exists $arrivals $name]} {
    return [dict get $arrivals $name]
  }
  set slow 0.0
  set fast 0.0
  set count 0
  foreach child [dict get $::clock_tree_children $name] {
    lassign [subtree_arrival $child $arrivals] child_slow child_fast child_count
    set slow [expr {$slow + $child_slow}]
    set fast [expr {$fast + $child_fast}]
    incr count $child_count
  }
  return [list $slow $fast $count]
}

proc balance_tree_sizes {passes tolerance {parasitics -placement}} {
  set block [ord::get_db_block]
  set ::clock_size_direction [dict create]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set arrivals [register_arrivals]
    set changed 0
    dict for {parent children} $::clock_tree_children {
      set rows {}
      foreach child $children {
        lassign [subtree_arrival $child $arrivals] slow fast count
        if {$count == 0} continue
        lappend rows [list $child [expr {$slow / $count}] [expr {$fast / $count}]]
      }
      if {[llength $rows] < 2} continue
      set slow_mean [expr {[tcl::mathop::+ {*}[lmap row $rows {lindex $row 1}]] / [llength $rows]}]
      set fast_mean [expr {[tcl::mathop::+ {*}[lmap row $rows {lindex $row 2}]] / [llength $rows]}]
      foreach row $rows {
        lassign $row child slow fast
        set slow_late [expr {$slow - $slow_mean}]
        set fast_late [expr {$fast - $fast_mean}]
        if {"slow" ni $::clock_balance_corners} {
          set slow_late $fast_late
        } elseif {"fast" ni $::clock_balance_corners} {
          set fast_late $slow_late
        }
        if {$slow_late * $fast_late <= 0} continue
        if {abs($slow_late) <= $tolerance && abs($fast_late) <= $tolerance / 2} continue
        set direction [expr {$slow_late > 0 ? 1 : -1}]
        if {[dict exists $::clock_size_direction $child] && [dict get $::clock_size_direction $child] != $direction} continue
        set inst [$block findInst $child]
        set master [[$inst getMaster] getName]
        foreach ladder [list $::clock_tree_sizes $::clock_gate_sizes $::clock_leaf_sizes] {
          set step [lsearch -exact $ladder $master]
          if {$step >= 0} break
        }
        set next [expr {$step + $direction}]
        if {$step < 0 || $next < 0 || $next >= [llength $ladder]} continue
        $inst swapMaster [[ord::get_db] findMaster [lindex $ladder $next]]
        dict set ::clock_size_direction $child $direction
        incr changed
      }
    }
    puts "CTS balance pass $pass: $changed tree cells resized"
    estimate_parasitics $parasitics
    if {$changed == 0} break
  }
}

# CLOCK PIN SLEW
# Balancing slows an early branch by a smaller driver, and the reg_clk gates
# keep the smallest size, so a driver whose sinks see more than the limit at
# the slow corner is made one step larger, as often as needed.
proc clock_ladder {master} {
  foreach ladder [list $::clock_tree_sizes $::clock_gate_sizes $::clock_leaf_sizes] {
    set step [lsearch -exact $ladder $master]
    if {$step >= 0} {
      return [list $ladder $step]
    }
  }
  return {}
}

proc worst_sink_slew {inst output} {
  set worst 0.0
  set net [[$inst findITerm $output] getNet]
  if {$net eq "NULL"} {
    return $worst
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    foreach property {slew_max_rise slew_max_fall} {
      set worst [expr {max($worst, [get_property $pin $property])}]
    }
  }
  return $worst
}

proc repair_clock_slew {limit passes {parasitics -placement}} {
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
      set iterm [$inst findITerm $output]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      # a gate's first output net keeps the signal type that synthesis gave it
      if {$output eq "Y" && [[$iterm getNet] getSigType] ne "CLOCK"} continue
      set place [clock_ladder $master]
      if {$place eq {}} continue
      lassign $place ladder step
      if {$step + 1 >= [llength $ladder]} continue
      if {[worst_sink_slew $inst $output] <= $limit} continue
      $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$step + 1}]]]
      incr resized
    }
    puts "CTS clock slew pass $pass: $resized drivers made larger for $limit ps at the slow corner"
    incr total $resized
    estimate_parasitics $parasitics
    if {$resized == 0} break
  }
  return $total
}
