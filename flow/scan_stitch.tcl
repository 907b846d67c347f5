# SCAN FLOPS BY CLOCK DOMAIN
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set domain [clock_source [$inst findITerm CLK]]
    if {$domain ni {clk reg_clk}} {
      error "cannot trace the clock of [$inst getName]"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $domain [list $inst $x $y]
  }
}

# Serpentine order: bands across the die, alternate bands run east to west.
proc serpentine {entries band} {
  set ordered {}
  set bands {}
  foreach entry $entries {
    dict lappend bands [expr {int([lindex $entry 2] / $band)}] $entry
  }
  foreach row [lsort -integer [dict keys $bands]] {
    set sorted [lsort -real -index 1 [dict get $bands $row]]
    if {$row % 2} {
      set sorted [lreverse $sorted]
    }
    lappend ordered {*}$sorted
  }
  return [lmap entry $ordered {lindex $entry 0}]
}

# CHAINS BY LOCATION
# The reg_clk flops form one chain alone; the core flops share the others in
# runs of a serpentine order, so that each chain covers one patch of the die.
set dbu [$block getDbUnitsPerMicron]
set band [expr {10 * $dbu}]
set chains [dict create $scan_reg_chain [serpentine [dict get $flops reg_clk] $band]]
set core_order [serpentine [dict get $flops clk] $band]
set core_chains [expr {$scan_chains - 1}]
set start 0
set chain 0
for {set piece 0} {$piece < $core_chains} {incr piece} {
  if {$chain == $scan_reg_chain} {
    incr chain
  }
  set end [expr {($piece + 1) * [llength $core_order] / $core_chains}]
  dict set chains $chain [lrange $core_order $start [expr {$end - 1}]]
  set start $end
  incr chain
}

# A chain must not end on a flop that captures another domain or a port, such
# as a synchronizer's first stage: the last flop is swapped with an earlier one.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# scan_en reaches the SE pins through a tree of buffers, 16 loads each, grouped
# in chain order so that each group sits in one patch of the die. That spares
# repair_design a net of 20,000 pins.
proc buffer_tree {sinks root name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set level 0
  while {[llength $sinks] > 16} {
    set drivers {}
    for {set start 0} {$start < [llength $sinks]} {incr start 16} {
      set label ${name}_${level}_[llength $drivers]
      set buffer [odb::dbInst_create $block $master ${label}_buffer]
      set net [odb::dbNet_create $block $label]
      [$buffer findITerm Y] connect $net
      set x 0
      set y 0
      set group [lrange $sinks $start [expr {$start + 15}]]
      foreach iterm $group {
        $iterm connect $net
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend drivers [$buffer findITerm A]
    }
    set sinks $drivers
    incr level
  }
  foreach iterm $sinks {
    $iterm connect $root
  }
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
dict for {chain members} $chains {
  set domain [expr {$chain == $scan_reg_chain ? "reg_clk" : "clk"}]
  set last [expr {[llength $members] - 1}]
  for {set candidate $last} {$candidate >= 0} {incr candidate -1} {
    if {[captures_own_domain [lindex $members $candidate] $domain]} break
  }
  if {$candidate < 0} {
    error "chain $chain has no flop that can end it"
  }
  set ending [lindex $members $candidate]
  lset members $candidate [lindex $members $last]
  lset members $last $ending

  # scan_in to the first SI, each QN to the next SI; the chain inverts at every flop
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  # The scan_out port keeps a buffer of its own, and its tie-off goes. A port
  # that shares its tie net with others gets a net of its own first.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set tie_net ""
  set shared [expr {[llength [$port_net getBTerms]] > 1 || [$port_net getITermCount] > 1}]
  if {$driver ne "" && !$shared && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input connect $net
  } else {
    if {$shared} {
      $port disconnect
      set port_net [odb::dbNet_create $block "scan_out_$chain"]
      $port connect $port_net
    } elseif {$driver ne ""} {
      set tie_net $port_net
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set pin [$port getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}] \
      [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setPlacementStatus PLACED
  }
  if {$tie_net ne "" && [$tie_net getITermCount] <= 1 && [llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
  }
  buffer_tree [lmap inst $members {$inst findITerm SE}] $scan_enable scan_enable_$chain
  puts [format "SCAN chain %2d %-7s %5d flops, ends on %s" $chain $domain [llength $members] [$ending getName]]
}
