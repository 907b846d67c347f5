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

proc chain_members {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return $members
    }
    lappend members $next
    set net [[$next findITerm QN] getNet]
  }
}

set moved_total 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [chain_members $chain]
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
  set ordered [lsort -integer -stable -index 2 $ordered]
  set ordered [lsort -integer -decreasing -stable -index 1 $ordered]
  set order [concat [lmap entry $ordered {lindex $entry 0}] [list $ending]]

  foreach inst $members {
    [$inst findITerm SI] disconnect
  }
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  if {[chain_members $chain] ne $order} {
    error "chain $chain did not trace back in its new order"
  }
  puts [format "SCAN chain %2d reordered, %5d flops in %d arrival steps" $chain [llength $order] \
    [llength [lsort -unique [lmap entry $entries {lindex $entry 1}]]]]
}
