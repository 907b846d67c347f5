# SCAN REORDER
# Each chain ends on the last flop of its new order that captures its own
# domain, and the scan_out port's buffer moves to that flop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {$scan_column * $dbu}]

proc column_order {members start} {
  set best ""
  set best_cost 1e18
  foreach x_sign {1 -1} {
    foreach y_sign {1 -1} {
      set entries {}
      foreach inst $members {
        lassign [$inst getLocation] x y
        set column [expr {$x_sign * int($x / $::band)}]
        set rise [expr {($column % 2 ? -1 : 1) * $y_sign * $y}]
        lappend entries [list $inst $column $rise]
      }
      set order [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $entries]] {lindex $entry 0}]
      set cost [lindex [chain_hops $order] 0]
      set source [start_location $start]
      if {$source ne ""} {
        lassign [[lindex $order 0] getLocation] x y
        set cost [expr {$cost + abs($x - [lindex $source 0]) / double([[ord::get_db_block] getDbUnitsPerMicron]) \
          + abs($y - [lindex $source 1]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
      }
      if {$cost < $best_cost} {
        set best $order
        set best_cost $cost
      }
    }
  }
  return $best
}

# The input to move when the chain's last flop changes. Repair may have shared
# a buffer between scan_out and functional loads, so the input is moved only
# where every net from it to the port carries nothing else; otherwise the port
# gets a buffer of its own (an empty result).
proc scan_out_tap {chain ending} {
  set block [ord::get_db_block]
  set last_net [[$ending findITerm QN] getNet]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set shared [expr {[$net getITermCount] > 1}]
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} break
    set input [[$driver getInst] findITerm A]
    if {[$input getNet] eq $last_net} {
      return [expr {$shared ? "" : $input}]
    }
    set net [$input getNet]
    if {[$net getITermCount] > 2 || [llength [$net getBTerms]] > 0} {
      set shared 1
    }
  }
  error "cannot trace scan_out\[$chain\] back to [$ending getName]"
}

proc own_scan_out {chain net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  $old rename "scan_out_${chain}_shared"
  $bterm disconnect
  set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_hop_buffer] scan_out_port_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

proc start_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return ""
}

# The next SI on a chain net, looked for through buffers and inverters that
# repair may have put on the way.
proc next_on_chain {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 12} {incr depth} {
    set next_frontier {}
    foreach candidate $frontier {
      foreach iterm [$candidate getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getMTerm] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list $candidate [$iterm getInst]]
        }
      }
      foreach iterm [$candidate getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next_frontier $output
            lappend ::chain_buffers $inst
          }
        }
      }
    }
    set frontier $next_frontier
  }
  return {}
}

proc chain_members {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set start ""
  set members {}
  while {1} {
    set found [next_on_chain $net]
    if {$found eq ""} {
      return [list $start $members]
    }
    lassign $found feed inst
    if {$start eq ""} {
      set start $feed
    }
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
}

# Buffers that stood between chain flops and now drive nothing
proc remove_unloaded_buffers {} {
  set removed 0
  foreach inst [lsort -unique $::chain_buffers] {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([$output getITermCount] > 1 || [llength [$output getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
  return $removed
}

# Scan wire as the sum and the longest of the hops from one flop to the next
proc chain_hops {order} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set total 0.0
  set longest 0.0
  for {set i 1} {$i < [llength $order]} {incr i} {
    lassign [[lindex $order [expr {$i - 1}]] getLocation] xa ya
    lassign [[lindex $order $i] getLocation] xb yb
    set hop [expr {(abs($xb - $xa) + abs($yb - $ya)) / double($dbu)}]
    set total [expr {$total + $hop}]
    set longest [expr {max($longest, $hop)}]
  }
  return [list $total $longest]
}

# TREE ORDER
# The core flops are put in the order in which the clock tree reaches them,
# depth first, so that neighbours on a chain mostly share a cluster driver or a
# tap and their hold check sees little of the tree that they don't share. At
# each branch the nearer child comes first, so that the order runs on through
# the die. The order is cut into the core chains in equal parts, each then
# covering one region. The reg_clk chain keeps its flops in column order.
proc tree_order {name} {
  set block [ord::get_db_block]
  if {![dict exists $::clock_tree_children $name]} {
    set ::scan_last [[$block findInst $name] getLocation]
    return [list $name]
  }
  set children {}
  foreach child [dict get $::clock_tree_children $name] {
    lassign [[$block findInst $child] getLocation] x y
    lappend children [list $child [expr {abs($x - [lindex $::scan_last 0]) + abs($y - [lindex $::scan_last 1])}]]
  }
  set order {}
  foreach entry [lsort -integer -index 1 $children] {
    lappend order {*}[tree_order [lindex $entry 0]]
  }
  return $order
}

proc driven_flops {driver} {
  set inst [[ord::get_db_block] findInst $driver]
  set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
  set entries {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend entries [list [$iterm getInst] $x $y]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $entries]] {lindex $entry 0}]
}

set chain_buffers {}
set starts {}
set endings {}
set members_before {}
set core_members {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [chain_members $chain] start members
  if {[llength $members] < 2} {
    error "chain $chain traced to [llength $members] flops"
  }
  dict set starts $chain $start
  dict set endings $chain [lindex $members end]
  dict set members_before $chain $members
  if {$chain != $scan_reg_chain} {
    lappend core_members {*}$members
  }
}

set in_chain [dict create]
foreach inst $core_members {
  dict set in_chain [$inst getName] 1
}
set core_order {}
set scan_last [start_location [dict get $starts 0]]
foreach driver [tree_order [$tree_top getName]] {
  foreach inst [driven_flops $driver] {
    if {[dict exists $in_chain [$inst getName]]} {
      lappend core_order $inst
    }
  }
}
if {[llength $core_order] != [llength $core_members]} {
  error "the clock tree reaches [llength $core_order] of [llength $core_members] core chain flops"
}

set orders [dict create $scan_reg_chain [column_order [dict get $members_before $scan_reg_chain] [dict get $starts $scan_reg_chain]]]
set core_chains [lsearch -all -inline -not -exact [lsort -integer [dict keys $starts]] $scan_reg_chain]
if {$scan_order eq "tree"} {
  set first 0
  set piece 0
  foreach chain $core_chains {
    incr piece
    set last [expr {$piece * [llength $core_order] / [llength $core_chains] - 1}]
    dict set orders $chain [lrange $core_order $first $last]
    set first [expr {$last + 1}]
  }
} else {
  foreach chain $core_chains {
    dict set orders $chain [column_order [dict get $members_before $chain] [dict get $starts $chain]]
  }
}

set wire_before 0.0
set wire_after 0.0
set longest_before 0.0
set longest_after 0.0
set taps [dict create]
dict for {chain order} $orders {
  set domain [expr {$chain == $scan_reg_chain ? "reg_clk" : "clk"}]
  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    if {[captures_own_domain [lindex $order $last] $domain]} break
  }
  if {$last < 0} {
    error "chain $chain has no flop that can end it"
  }
  dict set orders $chain [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  dict set taps $chain [scan_out_tap $chain [dict get $endings $chain]]
  lassign [chain_hops [dict get $members_before $chain]] total longest
  set wire_before [expr {$wire_before + $total}]
  set longest_before [expr {max($longest_before, $longest)}]
  lassign [chain_hops [dict get $orders $chain]] total longest
  set wire_after [expr {$wire_after + $total}]
  set longest_after [expr {max($longest_after, $longest)}]
}

dict for {chain members} $members_before {
  foreach inst $members {
    [$inst findITerm SI] disconnect
  }
}
dict for {chain order} $orders {
  set net [dict get $starts $chain]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set tap [dict get $taps $chain]
  if {$tap eq ""} {
    own_scan_out $chain $net
  } else {
    $tap disconnect
    $tap connect $net
  }
}
dict for {chain order} $orders {
  if {[lindex [chain_members $chain] 1] ne $order} {
    error "chain $chain did not trace back in its new order"
  }
  puts [format "SCAN chain %2d reordered, %5d flops" $chain [llength $order]]
}
puts "SCAN [remove_unloaded_buffers] buffers left without loads removed"
puts [format "SCAN hops before %.0f um in all, longest %.1f um; after %.0f um, longest %.1f um" \
  $wire_before $longest_before $wire_after $longest_after]

# LONG HOPS
# A hop longer than scan_hop_length um gets a buffer beside the flop it leaves,
# so that no functional output carries the scan wire. The chains were rewired
# in the database, so the parasitics are estimated again first.
estimate_parasitics -placement
set hop_buffers 0
dict for {chain order} $orders {
  for {set i 1} {$i < [llength $order]} {incr i} {
    set from [lindex $order [expr {$i - 1}]]
    set to [lindex $order $i]
    lassign [$from getLocation] xa ya
    lassign [$to getLocation] xb yb
    if {(abs($xb - $xa) + abs($yb - $ya)) / double($dbu) <= $scan_hop_length} continue
    insert_buffer -buffer_cell $scan_hop_buffer -load_pins [get_pins [$to getName]/SI] \
      -location [list [expr {$xa / double($dbu)}] [expr {$ya / double($dbu)}]] \
      -buffer_name scan_hop_$hop_buffers -net_name scan_hop_${hop_buffers}_wire
    incr hop_buffers
  }
}
puts "SCAN $hop_buffers hops longer than $scan_hop_length um buffered"
