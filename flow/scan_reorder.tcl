# SCAN REORDER
# Flops on the tree's early branches would otherwise shift into late ones and
# miss hold. Each chain keeps its flops and its last flop, and the others are
# put in order of falling clock arrival at the fast corner, in steps of
# scan_arrival_step, and in serpentine order within a step.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {10 * $dbu}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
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

set chain_buffers {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [chain_members $chain] start members
  if {[llength $members] < 2} {
    error "chain $chain traced to [llength $members] flops"
  }
  set ending [lindex $members end]
  set entries {}
  foreach inst [lrange $members 0 end-1] {
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
    set step [expr {int(floor($arrival / $scan_arrival_step))}]
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set position [expr {$row % 2 ? -$x : $x}]
    lappend entries [list $inst $step $row $position]
  }
  set ordered [lsort -integer -index 3 $entries]
  set ordered [lsort -integer -index 2 $ordered]
  set ordered [lsort -integer -decreasing -index 1 $ordered]
  set order [concat [lmap entry $ordered {lindex $entry 0}] [list $ending]]

  foreach inst $members {
    [$inst findITerm SI] disconnect
  }
  set net $start
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  if {[lindex [chain_members $chain] 1] ne $order} {
    error "chain $chain did not trace back in its new order"
  }
  puts [format "SCAN chain %2d reordered, %5d flops in %d arrival steps" $chain [llength $order] \
    [llength [lsort -unique [lmap entry $entries {lindex $entry 1}]]]]
}
puts "SCAN [remove_unloaded_buffers] buffers left without loads removed"
