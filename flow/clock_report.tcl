# CLOCK ARRIVALS
# Pin properties give the late arrival of the slow corner and the early one of
# the fast corner, derates included.
proc arrival_property {corner} {
  return [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
}

proc clk_flop_pins {} {
  set pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc sram_clock_pins {} {
  return [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
}

proc arrival_stats {pins corner} {
  set property [arrival_property $corner]
  set sum 0.0
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set value [get_property $pin $property]
    set sum [expr {$sum + $value}]
    set low [expr {min($low, $value)}]
    set high [expr {max($high, $value)}]
  }
  return [list [expr {$sum / [llength $pins]}] $low $high]
}

proc sram_clock_lead {corner} {
  lassign [arrival_stats [clk_flop_pins] $corner] mean
  lassign [arrival_stats [sram_clock_pins] $corner] sram_mean sram_low sram_high
  return [expr {$mean - $sram_high}]
}

proc report_clock_arrivals {file} {
  set out [open $file w]
  set flops [clk_flop_pins]
  set srams [sram_clock_pins]
  foreach corner {slow fast} {
    lassign [arrival_stats $flops $corner] mean low high
    puts $out [format "%-4s flops %6d  mean %6.1f  min %6.1f  max %6.1f ps" $corner [llength $flops] $mean $low $high]
    lassign [arrival_stats $srams $corner] sram_mean sram_low sram_high
    puts $out [format "%-4s srams %6d  lead %6.1f  spread %5.1f ps" $corner [llength $srams] \
      [expr {$mean - $sram_high}] [expr {$sram_high - $sram_low}]]
    foreach pin $srams {
      puts $out [format "%-4s   %-58s %6.1f" $corner [get_full_name $pin] \
        [expr {[get_property $pin [arrival_property $corner]] - $mean}]]
    }
  }
  close $out
  puts [exec cat $file]
}

# STAGE SUMMARY
proc report_stage_summary {stage} {
  global report_dir
  set srams [get_cells -filter "ref_name =~ fakeram*" *]
  group_path -name inputs -from [all_inputs -no_clocks]
  group_path -name outputs -to [all_outputs]
  group_path -name sram_reads -from $srams
  group_path -name sram_writes -to $srams

  report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $report_dir/${stage}_setup_slow.rpt
  report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded \
    -digits 1 > $report_dir/${stage}_hold_fast.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_drv.rpt

  set summary [open $report_dir/${stage}_summary.txt w]
  foreach {corner check} {slow max fast min} {
    set scene [sta::find_scene $corner]
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    puts $summary [format "%-5s worst slack, %-4s %8.1f ps" $kind $corner [expr {[sta::worst_slack_scene $scene $check] * 1e12}]]
    puts $summary [format "%-5s TNS, %-4s         %8.1f ps" $kind $corner [expr {[sta::total_negative_slack_scene_cmd $scene $check] * 1e12}]]
  }
  puts $summary ""

  puts $summary "path group        worst (ps)   TNS (ps)  failing"
  foreach group [sta::path_group_names] {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group [list $group] -scenes slow -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e-6] {
      set slack [expr {[$path slack] * 1e12}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst ne ""} {
      puts $summary [format "%-16s %10.1f %10.1f %8d" $group $worst $total $failing]
    }
  }
  puts $summary ""

  lassign [utilization] cell_area free_area ratio
  set cells 0
  set slvt 0
  set holds 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} continue
    incr cells
    if {[string match hold* [$inst getName]]} {
      incr holds
    }
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  puts $summary [format "instances                %8d" $cells]
  puts $summary [format "hold buffers             %8d" $holds]
  puts $summary [format "SLVT share               %8.1f %%" [expr {100.0 * $slvt / $cells}]]
  puts $summary [format "standard cell area       %8.1f um2" $cell_area]
  puts $summary [format "free core area           %8.1f um2" $free_area]
  puts $summary [format "utilization              %8.1f %%" [expr {100 * $ratio}]]
  puts $summary [format "max slew violations      %8d" [sta::max_slew_violation_count]]
  puts $summary [format "max cap violations       %8d" [sta::max_capacitance_violation_count]]
  close $summary
  puts [exec cat $report_dir/${stage}_summary.txt]
}

# SRAM BRANCH
# The branch is built on its own net. Early leaves are trimmed with a buffer
# each until the macros sit within the tolerance, and the branch root then moves
# to the ungated flop-tree net whose arrival gives the wanted lead at the fast
# corner.
proc ungated_tree_net {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [expr {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] clk] >= 0}]
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
}

proc sram_arrivals {} {
  set arrivals {}
  foreach pin [sram_clock_pins] {
    lappend arrivals [list $pin [get_property $pin arrival_min_rise]]
  }
  return $arrivals
}

proc balance_sram_clocks {trim_buffer lead distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # TRIM
  set trims 0
  for {set pass 1} {$pass <= $::sram_trim_passes} {incr pass} {
    set arrivals [sram_arrivals]
    set latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]
    set early {}
    foreach entry $arrivals {
      lassign $entry pin arrival
      if {$latest - $arrival > $::sram_tolerance} {
        lappend early [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
      }
    }
    puts "CTS trim pass $pass: [llength $early] macros more than $::sram_tolerance ps ahead of the latest"
    if {[llength $early] == 0} {
      break
    }
    foreach driver $early {
      set leaf [get_cells -of_objects $driver]
      lassign [[[ord::get_db_block] findInst [get_full_name $leaf]] getLocation] x y
      insert_buffer -buffer_cell $trim_buffer -load_pins [get_pins [get_full_name $leaf]/A] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name sram_clock_trim_$trims -net_name sram_clock_trim_${trims}_clock
      incr trims
    }
    detailed_placement
    estimate_parasitics -placement
  }

  # ROOT TAP AND DELAY
  set_sram_lead $lead $::sram_delay_step $distance {
    detailed_placement
    estimate_parasitics -placement
  } 1
}

# BRANCH DELAY
# The root's taps on the flop tree lie about 25 ps apart at the fast corner,
# too coarse for a lead that must stay above 45 ps there while the slow
# corner's lead, about twice as large, stays small enough for the macros' read
# data to keep their hold without buffers. So the branch takes the latest tap
# that still gives the lead, and a chain of buffers ahead of the root
# (sram_clock_delay*) takes up the rest, one buffer's delay at a time.

# The chain's buffers from its head to the root.
proc sram_branch_chain {} {
  set chain {}
  set inst [[ord::get_db_block] findInst sram_clock_root]
  while {1} {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sram_clock_delay* [$driver getName]]} {
      return $chain
    }
    set chain [linsert $chain 0 $driver]
    set inst $driver
  }
}

# The cell whose input takes the branch from its tap.
proc sram_branch_head {} {
  set chain [sram_branch_chain]
  if {[llength $chain]} {
    return [lindex $chain 0]
  }
  return [[ord::get_db_block] findInst sram_clock_root]
}

# The head buffer of the chain leaves; its input net takes over its load.
proc remove_sram_delay {} {
  set inst [lindex [sram_branch_chain] 0]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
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
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

# A new head buffer at the old head's place.
proc add_sram_delay {buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set head [sram_branch_head]
  lassign [$head getLocation] x y
  set index 0
  while {[$block findInst sram_clock_delay_$index] ne "NULL" || [$block findNet sram_clock_delay_${index}_clock] ne "NULL"} {
    incr index
  }
  insert_buffer -buffer_cell $buffer -load_pins [get_pins [$head getName]/A] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name sram_clock_delay_$index -net_name sram_clock_delay_${index}_clock
}

# Moves the head's input to the latest ungated tree net within reach of the
# root whose arrival gives the lead at the fast corner, or else the earliest.
proc tap_sram_branch {lead distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set head [sram_branch_head]
  lassign [[$block findInst sram_clock_root] getLocation] root_x root_y
  set latest [tcl::mathfunc::max {*}[lmap entry [sram_arrivals] {lindex $entry 1}]]
  set branch [expr {$latest - [get_property [get_pins [$head getName]/A] arrival_min_rise]}]
  lassign [arrival_stats [clk_flop_pins] fast] mean
  set wanted [expr {$mean - $lead - $branch}]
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
      if {(abs($x - $root_x) + abs($y - $root_y)) / double($dbu) > $distance} continue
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
    error "no ungated tree net within $distance um of the SRAM branch root"
  }
  puts [format "SRAM branch taps %s (%.1f ps, %.1f wanted, branch %.1f ps)" [$best getName] \
    $best_arrival $wanted $branch]
  [$head findITerm A] disconnect
  [$head findITerm A] connect $best
}

# Sets the lead at the fast corner to between LEAD and one buffer's delay
# (STEP, a first guess) above it. ESTIMATE is run after each change of the
# branch (legalization and parasitics). With RETAP the tap is chosen again
# whatever the lead; otherwise only when the chain alone can't give the lead.
proc set_sram_lead {lead step distance estimate {retap 0}} {
  set measured [sram_clock_lead fast]
  puts [format "SRAM lead %.1f ps at the fast corner, %d delay buffers" $measured [llength [sram_branch_chain]]]
  if {$measured < $lead && [llength [sram_branch_chain]] && !$retap} {
    set count [expr {min([llength [sram_branch_chain]], int(ceil(($lead - $measured) / $step)))}]
    for {set i 0} {$i < $count} {incr i} {
      remove_sram_delay
    }
    uplevel #0 $estimate
    set measured [sram_clock_lead fast]
    puts [format "SRAM lead %.1f ps with %d delay buffers taken off" $measured $count]
  }
  if {$measured < $lead || $retap} {
    while {[llength [sram_branch_chain]]} {
      remove_sram_delay
    }
    tap_sram_branch $lead $distance
    uplevel #0 $estimate
    set measured [sram_clock_lead fast]
    puts [format "SRAM lead %.1f ps on the new tap" $measured]
  }
  # Two rounds: the first on the guessed step, the second on the step measured.
  for {set round 1} {$round <= 2} {incr round} {
    if {$measured - $lead < $step} break
    set count [expr {int(floor(($measured - $lead) / $step))}]
    for {set i 0} {$i < $count} {incr i} {
      add_sram_delay $::sram_trim_buffer
    }
    uplevel #0 $estimate
    set before $measured
    set measured [sram_clock_lead fast]
    set step [expr {max(2.0, ($before - $measured) / $count)}]
    puts [format "SRAM lead %.1f ps with %d delay buffers added, %.1f ps each" $measured $count $step]
    if {$measured < $lead} {
      remove_sram_delay
      uplevel #0 $estimate
      set measured [sram_clock_lead fast]
      puts [format "SRAM lead %.1f ps with one taken off again" $measured]
      break
    }
  }
  puts [format "SRAM lead %.1f ps at the fast corner (%.1f wanted), %d delay buffers" $measured $lead \
    [llength [sram_branch_chain]]]
  return $measured
}

# CLOCK CELLS
# Legalization after the tree must not move the tree's cells, because the
# balance and the SRAM trims were set for where they stand.
proc fix_clock_cells {port} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  set fixed 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|ICG)} $master]} continue
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        incr fixed
      }
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $fixed
}

# FLOP SPREAD
# Percentiles of the clk flop arrivals at each corner, and the cluster drivers'
# share of them.
proc percentile {values fraction} {
  return [lindex $values [expr {int(round($fraction * ([llength $values] - 1)))}]]
}

proc report_flop_spread {file} {
  set groups [list flops [clk_flop_pins]]
  set inputs {}
  foreach driver [cluster_drivers] {
    lassign $driver inst output
    lappend inputs [get_pins [$inst getName]/[expr {$output eq "Y" ? "A" : "CLK"}]]
  }
  if {[llength $inputs]} {
    lappend groups drivers $inputs
  }
  set out [open $file w]
  puts $out [format "%-8s %-5s %6s %7s %7s %7s %7s %7s %7s" pins corner count min p1 p50 p99 max p1-p99]
  foreach {group pins} $groups {
    foreach corner {slow fast} {
      set property [arrival_property $corner]
      set values [lsort -real [lmap pin $pins {get_property $pin $property}]]
      set p1 [percentile $values 0.01]
      set p99 [percentile $values 0.99]
      puts $out [format "%-8s %-5s %6d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $group $corner [llength $values] \
        [lindex $values 0] $p1 [percentile $values 0.5] $p99 [lindex $values end] [expr {$p99 - $p1}]]
    }
  }
  close $out
  puts [exec cat $file]
}
