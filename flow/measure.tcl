# Area of a union of rectangles {x0 y0 x1 y1}, by compressed coordinates.
proc union_area {rectangles} {
  set xs {}
  set ys {}
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach rectangle $rectangles {
        lassign $rectangle x0 y0 x1 y1
        if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

proc box_microns {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Standard cells with taps and buffers, fill and decap left out, over the core
# less the macros and their keep-outs (the placement blockages).
proc utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set taken {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend taken [box_microns [$inst getBBox]]
    } elseif {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend taken [box_microns [$blockage getBBox]]
  }
  set core [box_microns [$block getCoreArea]]
  lassign $core x0 y0 x1 y1
  set free [expr {($x1 - $x0) * ($y1 - $y0) - [union_area $taken]}]
  return [list $cell_area $free [expr {$cell_area / $free}]]
}

# The clock port behind a clock pin, through buffers and clock gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A scan chain must not end on a flop that captures another domain or a port,
# such as a synchronizer's first stage.
proc captures_own_domain {inst domain} {
  foreach start [get_fanin -to [get_pins "[$inst getName]/D"] -flat -startpoints_only] {
    if {[$start is_top_level_port]} {
      return 0
    }
    set start_inst [sta::sta_to_db_inst [$start instance]]
    set clock [$start_inst findITerm CLK]
    if {$clock eq "NULL" || [clock_source $clock] ne $domain} {
      return 0
    }
  }
  return 1
}
