source flow/open.tcl

set sram_lead_min 45.0                          ;# ps ahead of the flop mean, fast corner
set sram_spread_max 15.0                        ;# ps between SRAM pins, fast corner
set fanout_limit 100                            ;# register pins on one clock net

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$corner ni {slow fast}} {
  puts "FAIL corner                 '$corner' is neither slow nor fast"
  exit 1
}
if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
  puts "FAIL database               [expr {[info exists ::env(DB)] ? "$::env(DB) not found" : "DB not set"}]"
  exit 1
}
set db $::env(DB)
read_db $db
prepare_design
set block [ord::get_db_block]

file mkdir $report_dir
set stem [file rootname [file tail $db]]
set report_file $report_dir/${stem}_clock_$corner.txt
set register_file $report_dir/${stem}_port_registers_$corner.txt
set report [open $report_file w]
set failures 0

# A verdict of "-" marks a figure that is only reported.
proc figure {verdict name value} {
  global report failures
  set word [expr {$verdict eq "-" ? "" : $verdict ? "PASS" : "FAIL"}]
  set line [format "%-4s %-24s %s" $word $name $value]
  puts $line
  puts $report $line
  if {$word eq "FAIL"} {
    incr failures
  }
}

proc finish {} {
  global report failures report_file
  close $report
  if {$failures} {
    puts "measure_clock: $failures failed, report in $report_file"
    exit 1
  }
  puts "measure_clock: passed, report in $report_file"
  exit 0
}

figure - database $db
figure - corner $corner

# CLOCK TREE
# Walk the clk network through buffers, inverters and clock gates. A register
# pin reached through no buffer or inverter means the clock is still ideal.
set buffers {}
set unbuffered 0
set largest 0
set largest_net ""
set drivers {clk 1}
set queue [list [[$block findBTerm clk] getNet] 0]
while {[llength $queue]} {
  set queue [lassign $queue net buffered]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set drivers [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master] || [string match ICG* $master]} {
      set is_gate [string match ICG* $master]
      if {!$is_gate} {
        dict incr buffers [$inst getName]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet] [expr {$buffered || !$is_gate}]
        }
      }
    } else {
      incr sinks
      if {!$buffered} {
        incr unbuffered
      }
    }
  }
  if {$sinks > $largest} {
    set largest $sinks
    set largest_net [$net getName]
  }
}
set buffers [dict size $buffers]
figure [expr {$buffers > 0 && $unbuffered == 0 && $largest <= $fanout_limit}] "clock tree" \
  "$buffers buffers and inverters, $unbuffered register pins with none ahead, largest fanout $largest ($largest_net), limit $fanout_limit"
if {$buffers == 0 || $unbuffered > 0} {
  figure 0 "ideal clock" "clk reaches registers with no tree, so no arrival is measured"
  finish
}

# TIMING SETUP
# Derates are removed so that the arrivals are nominal, midway between the early
# and late figures. scan_en is held low as in functional operation; otherwise
# every scan flop would sit on a port path.
set clock_tree_built 1
read_sdc constraints/func.sdc
unset_timing_derate
set_case_analysis 0 [get_ports scan_en]

set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "[file rootname $db].spef"}]
if {[file exists $spef]} {
  read_spef -corner $corner $spef
  figure - parasitics "read from $spef"

  # A SPEF written before the tree was propagated lacks the clock nets, and
  # their wires would then count as zero.
  with_output_to_variable listing [list report_parasitic_annotation -name $corner -report_unannotated]
  set bare 0
  foreach line [lrange [split $listing "\n"] 1 end] {
    if {[dict exists $drivers [string map {\\ ""} [string trim $line]]]} {
      incr bare
    }
  }
  figure [expr {$bare == 0}] "clock parasitics" "$bare of [dict size $drivers] clock net drivers not annotated by the SPEF"
} else {
  # The tree is routed on M4 and up, so its wires are estimated as M5, as in the flow.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  figure - parasitics "estimated from placement with clock wires as M5, no SPEF at $spef"
}
sta::worst_slack_cmd max

# CLOCK ARRIVALS
# Nominal arrival of a rising clk edge at a clock pin, in ps, at this corner.
proc arrival {pin} {
  global corner
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[lindex $tag 1] eq $corner && [lindex $tag 3] eq "clk" && [lindex $tag 4] eq "^" \
          && [string match "*(clock prop)*" $tag]} {
        lappend found [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {![llength $found]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$found] + [tcl::mathfunc::max {*}$found]) / 2}]
}

set flop_arrival {}
set sram_arrival {}
set missing {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set inst [get_cells -of_objects $pin]
  set name [get_full_name $inst]
  set time [arrival $pin]
  if {$time eq ""} {
    lappend missing [get_full_name $pin]
  } elseif {[string match fakeram* [get_property $inst ref_name]]} {
    dict set sram_arrival $name $time
  } else {
    dict set flop_arrival $name $time
  }
}
set flops [dict size $flop_arrival]
if {[llength $missing]} {
  figure 0 "clock arrival" "[llength $missing] clock pins without a propagated clk arrival, first [lindex $missing 0]"
}
if {$flops == 0} {
  figure 0 "insertion delay" "no clk flop found"
  finish
}
set times [dict values $flop_arrival]
set mean [expr {[tcl::mathop::+ {*}$times] / $flops}]
figure - "insertion delay" [format "mean %.1f ps, least %.1f ps, most %.1f ps over %d flops" \
  $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $flops]

# PORT REGISTERS
# A clk flop is a port register when a timed path joins it to a port: from an
# input it captures, to an output it launches.
set port_registers {}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -scenes $corner \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set name [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
  if {[dict exists $flop_arrival $name]} {
    dict set port_registers $name [get_full_name [get_property $path_end startpoint]]
  }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -scenes $corner \
    -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
  set name [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]]
  if {[dict exists $flop_arrival $name]} {
    dict set port_registers $name [get_full_name [get_property $path_end endpoint]]
  }
}

set listing [open $register_file w]
puts $listing [format "%-10s %-10s %-60s %s" "arrival" "from mean" "register" "port"]
set worst 0.0
set worst_register ""
set lowest ""
set highest ""
foreach name [lsort [dict keys $port_registers]] {
  set deviation [expr {[dict get $flop_arrival $name] - $mean}]
  puts $listing [format "%8.1f   %+8.1f   %-60s %s" [dict get $flop_arrival $name] $deviation $name \
    [dict get $port_registers $name]]
  if {abs($deviation) > abs($worst)} {
    set worst $deviation
    set worst_register $name
  }
  set lowest [expr {$lowest eq "" ? $deviation : min($lowest, $deviation)}]
  set highest [expr {$highest eq "" ? $deviation : max($highest, $deviation)}]
}
close $listing
set count [dict size $port_registers]
if {$count == 0} {
  figure 0 "port registers" "none found on a path to or from a port"
} else {
  # Only reported: sign-off's clocks check holds port registers to the mean.
  figure - "port registers" \
    [format "%d, %+.1f to %+.1f ps from the flop mean, worst %+.1f ps at %s" \
      $count $lowest $highest $worst $worst_register]
}
figure - "port register list" $register_file

# SRAM CLOCK PINS
set srams [dict size $sram_arrival]
figure [expr {$srams == 20}] "SRAM clock pins" "$srams of 20"
if {$srams == 0} {
  finish
}
set leads {}
foreach name [lsort [dict keys $sram_arrival]] {
  set time [dict get $sram_arrival $name]
  lappend leads [expr {$mean - $time}]
  figure - "SRAM arrival" [format "%.1f ps, lead on the flop mean %+.1f ps, %s" $time [expr {$mean - $time}] $name]
}
set least_lead [tcl::mathfunc::min {*}$leads]
set spread [expr {[tcl::mathfunc::max {*}$leads] - $least_lead}]
if {$corner eq "fast"} {
  figure [expr {$least_lead >= $sram_lead_min}] "SRAM lead" \
    [format "%+.1f ps at least, limit %.0f ps" $least_lead $sram_lead_min]
  figure [expr {$spread <= $sram_spread_max}] "SRAM spread" \
    [format "%.1f ps, limit %.0f ps" $spread $sram_spread_max]
} else {
  figure - "SRAM lead" [format "%+.1f ps at least, judged at the fast corner" $least_lead]
  figure - "SRAM spread" [format "%.1f ps, judged at the fast corner" $spread]
}

finish
