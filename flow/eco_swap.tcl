source flow/open.tcl

# ECO STAGE, FLAVOUR SWAPS
# The last setup and hold misses of the second ECO pass's route are mended by
# exchanging cells on their paths for the same cell in another threshold-voltage
# flavour: data cells, and for a hold miss with no data cell left, the cells of
# its capture clock's path. The platform's L, R and SL cells of one name differ
# only in their implant layers: size, pins and obstructions are the same in the
# three cell LEFs. A swap therefore leaves every wire and via where it is, and the stage
# needs no route; the finish stage extracts the result again. The outcome, with
# every swap, goes to reports/swap.txt, which make swap prints.
#
# The stage's first session (flow/eco_swap_clock.tcl) extracted the route and
# chose the clock cells' swaps for the clock-pin slew at the typical corner.
# This session reads its SPEF and makes those swaps before it times anything.
# The extraction takes the router's patches (the M2 and M3 pads that meet the
# minimum area on stacked vias) off the database, and a GDS without them breaks
# the deck's via enclosure and corner spacing rules by the thousand. So neither
# session saves a database: this one writes every swap, the clock cells' too,
# to swap_list.txt, and flow/eco_swap_apply.tcl makes them on the second
# pass's database as the router left it.
#
# The stage times the functional mode with scan_en free (read_flow_constraints)
# at the slow corner for setup and the fast corner for hold, on the extracted
# wires, in one session with both corners. On the base's second-pass database
# of 4826524 this session's worst setup (-3.2 ps) and hold (-1.05 ps) are the
# figures that flow/corner_slack.tcl gives at SS and FF, one corner a session.
open_checkpoint eco2
file mkdir $report_dir
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/swap_routed.spef
}
set ::clock_tree_built 1
read_flow_constraints

# SETTINGS
set swap_setup_margin 3.0                       ;# ps at the slow corner
set swap_hold_margin 2.0                        ;# ps at the fast corner
set swap_rounds 100                             ;# swaps tried, in each of the two loops
set swap_flavours {R L SL}                      ;# slowest first
set swap_clock_levels 3                         ;# clock cells tried above a hold endpoint's register

set block [ord::get_db_block]
set swap_log {}
set swap_tried [dict create]
set swap_original [dict create]                 ;# instance: its master before any swap

proc swap_note {text} {
  global swap_log
  lappend swap_log $text
  puts "SWAP $text"
}

# A cell's name without its flavour, and its flavour; a cell of no flavour
# (an SRAM, for one) gives an empty list.
proc cell_flavour {master_name} {
  if {[regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master_name -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}

# The instance's cell in the given flavour. The two masters must agree in size
# and in their pins' names, or the stage stops: a swap must not move a wire.
proc swap_master {inst flavour} {
  lassign [cell_flavour [[$inst getMaster] getName]] base
  set db [ord::get_db]
  set old [$inst getMaster]
  set new [$db findMaster ${base}_ASAP7_75t_$flavour]
  if {$new eq "NULL"} {
    error "no master ${base}_ASAP7_75t_$flavour"
  }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "[$old getName] and [$new getName] differ in size"
  }
  set old_pins [lsort [lmap mterm [$old getMTerms] {$mterm getName}]]
  set new_pins [lsort [lmap mterm [$new getMTerms] {$mterm getName}]]
  if {$old_pins ne $new_pins} {
    error "[$old getName] and [$new getName] differ in their pins"
  }
  return ${base}_ASAP7_75t_$flavour
}

proc swap_to {inst flavour} {
  global swap_original
  if {![dict exists $swap_original [$inst getName]]} {
    dict set swap_original [$inst getName] [[$inst getMaster] getName]
  }
  set cell [swap_master $inst $flavour]
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells $cell] 0]
}

# The combinational cells on a path, each with its delay (ps): a point on a
# cell's output follows the point on its input. Registers, clock-gate cells,
# macros and cells without a flavour are left out.
proc path_cells {path} {
  global block
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [get_full_name $pin]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst ne "NULL" && [llength [cell_flavour [[$inst getMaster] getName]]] \
          && ![llength [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"]] \
          && ![[$inst getMaster] isSequential]} {
        lappend cells [list $inst [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  return $cells
}

# The worst slack (ps) of the paths through an instance's output pins, at one
# corner and check; a very large figure where no path goes through it.
proc slack_through {inst check scene} {
  set pins [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set path [lindex [find_timing_paths -path_delay $check -scenes $scene -through $pins -sort_by_slack] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}

proc endpoint_slack {pin check scene} {
  set path [lindex [find_timing_paths -path_delay $check -scenes $scene -to $pin -sort_by_slack] 0]
  return [get_property $path slack]
}

# The worst path under the margin whose endpoint is not among those given up;
# an empty string where there is none.
proc worst_path {check scene margin given_up} {
  foreach path [find_timing_paths -path_delay $check -scenes $scene -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    if {![dict exists $given_up [get_full_name [get_property $path endpoint]]]} {
      return $path
    }
  }
  return ""
}

# The cells of the clock path into an endpoint's register, from the last (a
# leaf buffer or a clock gate) up to the given number, as database instances.
proc capture_clock_cells {endpoint levels} {
  set cells {}
  set pin [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "is_clock == 1"]
  while {[llength $pin] == 1 && [llength $cells] < $levels} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    lappend cells [sta::sta_to_db_inst $cell]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] > 1} {
      set inputs [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock == 1"]
    }
    set pin $inputs
  }
  return $cells
}

# The clock pins of the registers and clock gates below a clock cell, through
# buffers and clock gates: a gate's enable has a setup check like a register's.
proc clock_sinks {inst} {
  set sinks {}
  set cells [list [get_cells [$inst getName]]]
  while {[llength $cells]} {
    set next {}
    foreach cell $cells {
      foreach driver [get_pins -of_objects $cell -filter "direction == output"] {
        foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
          set load [get_cells -of_objects $pin]
          set view [get_lib_cells -of_objects $load]
          if {[get_property $view is_buffer]} {
            lappend next $load
          } elseif {[string match ICG* [get_property $view name]]} {
            lappend next $load
            lappend sinks $pin
          } else {
            lappend sinks $pin
          }
        }
      }
    }
    set cells $next
  }
  return $sinks
}

# The paths go by pins: the sinks' data and enable inputs, and their clock pins.
proc sink_slacks {sinks} {
  set data_pins {}
  foreach pin $sinks {
    lappend data_pins {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input && is_clock == 0"]
  }
  # A path found is freed by the next search, so each slack is read at once.
  set setup [lindex [find_timing_paths -path_delay max -scenes slow -to $data_pins -sort_by_slack] 0]
  set setup_slack [expr {$setup eq "" ? 1e9 : [get_property $setup slack]}]
  set hold [lindex [find_timing_paths -path_delay min -scenes fast -from $sinks -sort_by_slack] 0]
  set hold_slack [expr {$hold eq "" ? 1e9 : [get_property $hold slack]}]
  return [list $setup_slack $hold_slack]
}

proc summary_line {when} {
  set line [format "%s: setup %.1f ps at slow, hold %.1f ps at fast, %d setup and %d hold endpoints under 0" $when \
    [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}] \
    [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}] \
    [llength [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]] \
    [llength [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]]
  swap_note $line
}

# The clock cells' swaps of the first session, a name in the database and its
# new master a line.
set list [open $build_dir/swap_clock_list.txt]
set clock_swaps [split [string trim [read $list]] \n]
close $list
foreach line $clock_swaps {
  if {$line eq ""} continue
  if {[llength $line] != 2} {
    error "swap_clock_list.txt: unreadable line \"$line\""
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "swap_clock_list.txt: no instance $name"
  }
  swap_to $inst [lindex [cell_flavour $master_name] 1]
  swap_note "clock: $name to $master_name, from the clock-pin slew session"
}

summary_line before

# SETUP
# The worst setup path under the margin takes its slowest cell that has a
# faster flavour, one flavour faster. The swap stays where the endpoint gains
# and the hold slack through the cell stays above the hold margin (or does not
# fall where it was already below); otherwise it is undone, and the cell is not
# tried again on that path. An endpoint with no cell left is noted and passed
# over, and the loop goes on with the next.
set setup_given_up [dict create]
for {set round 0} {$round < $swap_rounds} {incr round} {
  set path [worst_path max slow $swap_setup_margin $setup_given_up]
  if {$path eq ""} {
    break
  }
  set endpoint [get_property $path endpoint]
  set end_name [get_full_name $endpoint]
  set slack [get_property $path slack]
  set best ""
  set best_delay -1
  foreach entry [path_cells $path] {
    lassign $entry inst delay
    set flavour [lindex [cell_flavour [[$inst getMaster] getName]] 1]
    if {$flavour eq "SL" || [dict exists $swap_tried $end_name,[$inst getName]]} continue
    if {$delay > $best_delay} {
      set best $inst
      set best_delay $delay
    }
  }
  if {$best eq ""} {
    swap_note [format "setup: %s at %.1f ps has no cell left to swap" $end_name $slack]
    dict set setup_given_up $end_name 1
    continue
  }
  dict set swap_tried $end_name,[$best getName] 1
  set old_master [[$best getMaster] getName]
  set old_flavour [lindex [cell_flavour $old_master] 1]
  set new_flavour [lindex $swap_flavours [expr {[lsearch $swap_flavours $old_flavour] + 1}]]
  set hold_before [slack_through $best min fast]
  swap_to $best $new_flavour
  set gained [expr {[endpoint_slack $endpoint max slow] - $slack}]
  set hold_after [slack_through $best min fast]
  if {$gained <= 0 || ($hold_after < $swap_hold_margin && $hold_after < $hold_before)} {
    swap_to $best $old_flavour
    swap_note [format "setup: %s %s to %s undone (endpoint %+.1f ps, hold through it %.1f ps)" \
      [$best getName] $old_master $new_flavour $gained $hold_after]
  } else {
    swap_note [format "setup: %s %s to %s, %s %.1f ps %+.1f, hold through it %.1f ps" \
      [$best getName] $old_master $new_flavour $end_name $slack $gained $hold_after]
  }
}

# HOLD
# The worst hold path under the margin takes, of its cells that have a slower
# flavour, the one with the most setup slack through it at the slow corner,
# one flavour slower. The swap stays where the endpoint gains and the setup
# slack through the cell stays above the setup margin; otherwise it is undone.
# Where no data cell is left, the capture clock's cells are tried (below).
# An endpoint with nothing left to try is noted and passed over, and the loop
# goes on with the next.
set hold_given_up [dict create]
for {set round 0} {$round < $swap_rounds} {incr round} {
  set path [worst_path min fast $swap_hold_margin $hold_given_up]
  if {$path eq ""} {
    break
  }
  set endpoint [get_property $path endpoint]
  set end_name [get_full_name $endpoint]
  set slack [get_property $path slack]
  set best ""
  set best_setup -1e9
  foreach entry [path_cells $path] {
    lassign $entry inst delay
    set flavour [lindex [cell_flavour [[$inst getMaster] getName]] 1]
    if {$flavour eq "R" || [dict exists $swap_tried $end_name,[$inst getName]]} continue
    set setup [slack_through $inst max slow]
    if {$setup > $best_setup} {
      set best $inst
      set best_setup $setup
    }
  }
  if {$best eq "" || $best_setup < $swap_setup_margin} {
    # No cell on the data path is left: a cell of the capture clock's path,
    # the last one first and then up the tree, goes one flavour faster, which
    # brings the capture edge earlier at every register below it. The swap
    # stays where the endpoint gains and neither the setup paths into those
    # registers nor the hold paths out of them fall below their margins (or
    # fall at all where they were below).
    set clock_cell ""
    foreach candidate [capture_clock_cells $endpoint $swap_clock_levels] {
      set clock_flavour [lindex [cell_flavour [[$candidate getMaster] getName]] 1]
      if {$clock_flavour ni {"" SL} && ![dict exists $swap_tried $end_name,[$candidate getName]]} {
        set clock_cell $candidate
        break
      }
    }
    if {$clock_cell eq ""} {
      swap_note [format "hold: %s at %.1f ps has no cell left to swap" $end_name $slack]
      dict set hold_given_up $end_name 1
      continue
    }
    dict set swap_tried $end_name,[$clock_cell getName] 1
    set sinks [clock_sinks $clock_cell]
    lassign [sink_slacks $sinks] setup_before hold_before
    set old_master [[$clock_cell getMaster] getName]
    set new_flavour [lindex $swap_flavours [expr {[lsearch $swap_flavours $clock_flavour] + 1}]]
    swap_to $clock_cell $new_flavour
    set gained [expr {[endpoint_slack $endpoint min fast] - $slack}]
    lassign [sink_slacks $sinks] setup_after hold_after
    if {$gained <= 0 || ($setup_after < $swap_setup_margin && $setup_after < $setup_before)
        || ($hold_after < $swap_hold_margin && $hold_after < $hold_before)} {
      swap_to $clock_cell $clock_flavour
      swap_note [format "hold: clock %s %s to %s undone (endpoint %+.1f ps, setup into its registers %.1f ps, hold out of them %.1f ps)" \
        [$clock_cell getName] $old_master $new_flavour $gained $setup_after $hold_after]
    } else {
      swap_note [format "hold: clock %s %s to %s, %s %.1f ps %+.1f, setup into its %d registers %.1f ps, hold out of them %.1f ps" \
        [$clock_cell getName] $old_master $new_flavour $end_name $slack $gained [llength $sinks] $setup_after $hold_after]
    }
    continue
  }
  dict set swap_tried $end_name,[$best getName] 1
  set old_master [[$best getMaster] getName]
  set old_flavour [lindex [cell_flavour $old_master] 1]
  set new_flavour [lindex $swap_flavours [expr {[lsearch $swap_flavours $old_flavour] - 1}]]
  swap_to $best $new_flavour
  set gained [expr {[endpoint_slack $endpoint min fast] - $slack}]
  set setup_after [slack_through $best max slow]
  if {$gained <= 0 || $setup_after < $swap_setup_margin} {
    swap_to $best $old_flavour
    swap_note [format "hold: %s %s to %s undone (endpoint %+.1f ps, setup through it %.1f ps)" \
      [$best getName] $old_master $new_flavour $gained $setup_after]
  } else {
    swap_note [format "hold: %s %s to %s, %s %.1f ps %+.1f, setup through it %.1f ps" \
      [$best getName] $old_master $new_flavour $end_name $slack $gained $setup_after]
  }
}

summary_line after
set out [open $report_dir/swap.txt w]
puts $out [join $swap_log \n]
close $out

# The swaps that stand, one instance and its new master a line.
set out [open $build_dir/swap_list.txt.partial w]
dict for {name master} $swap_original {
  set now [[[$block findInst $name] getMaster] getName]
  if {$now ne $master} {
    puts $out [list $name $now]
  }
}
close $out
file rename -force $build_dir/swap_list.txt.partial $build_dir/swap_list.txt
