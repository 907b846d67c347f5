source flow/settings.tcl

# ECO STAGE, CLOCK-PIN SLEW
# The first session of the swap stage. Sign-off holds the slew at every
# register's clock pin to 60 ps at the typical corner, a corner at which the
# flow builds and repairs nothing. This session loads that corner alone, as
# sign-off times it, extracts the second pass's route (the SPEF that
# flow/eco_swap.tcl reads after it) and swaps the driver of each clock net
# whose pins are over the limit, a clock gate or a leaf buffer, for the same
# cell one threshold-voltage flavour faster. As in flow/eco_swap.tcl, the
# flavours of one cell differ only in their implant layers, so no wire moves.
# The swaps go to swap_clock_list.txt, which flow/eco_swap.tcl makes before it
# times anything, and the outcome to reports/swap_clock.txt.
#
# The flow's extraction and timer give the same clock-pin slew as sign-off's:
# on the drop's final database of 3185335 the 21,827 register clock pins at
# the typical corner agreed to 0.1 ps. So the target is the limit itself.
set process TT
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
foreach flavour $vt_flavours {
  set vt [dict get $vt_names $flavour]
  foreach {group date} $lib_groups {
    set name asap7sc7p5t_${group}_${vt}_${process}_nldm_$date.lib
    if {[file exists $platform_dir/lib/NLDM/$name]} {
      read_liberty $platform_dir/lib/NLDM/$name
    } else {
      read_liberty $build_dir/lib/$name                  ;# unzipped by make
    }
  }
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
set_thread_count $threads
read_db $build_dir/eco2.odb
file mkdir $report_dir

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/swap_routed.spef.partial
file rename -force $build_dir/swap_routed.spef.partial $build_dir/swap_routed.spef
read_spef $build_dir/swap_routed.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# SETTINGS
set clock_slew_limit 60.0                       ;# ps at the typical corner, sign-off's limit
set clock_swap_rounds 200
set swap_flavours {R L SL}                      ;# slowest first

set block [ord::get_db_block]
set swap_log {}
set swap_original [dict create]

proc swap_note {text} {
  global swap_log
  lappend swap_log $text
  puts "SWAP $text"
}

# The worst clock-pin slew (ps) of the registers, with its pin, and each
# driver of a clock pin over the limit with the worst slew on its net. Drivers
# go by their names in the database, in which brackets are escaped, so that
# get_cells takes a name as it stands.
proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc clock_pins_over {limit} {
  set over [dict create]
  set worst 0
  set worst_pin ""
  set count 0
  foreach pin [all_registers -clock_pins] {
    set slew [pin_slew $pin]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew <= $limit} continue
    incr count
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      error "clock pin [get_full_name $pin] has no driving cell"
    }
    set name [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
    if {![dict exists $over $name] || [dict get $over $name] < $slew} {
      dict set over $name $slew
    }
  }
  return [list $worst $worst_pin $count $over]
}

proc net_worst_slew {cell} {
  set worst 0
  foreach driver [get_pins -of_objects $cell -filter "direction == output"] {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      set worst [expr {max($worst, [pin_slew $pin])}]
    }
  }
  return $worst
}

proc summary_line {when} {
  global clock_slew_limit
  lassign [clock_pins_over $clock_slew_limit] worst pin count
  swap_note [format "%s: worst clock-pin slew %.1f ps at typical (%s), %d pins over %.0f ps" \
    $when $worst $pin $count $clock_slew_limit]
}

summary_line before

# The driver with the worst pin over the limit goes one flavour faster; the
# swap stays where its net's worst pin gains, and is undone otherwise. A driver
# already of the fastest flavour, or whose swap was undone, is not tried again,
# and the stage notes it.
set given_up [dict create]
for {set round 0} {$round < $clock_swap_rounds} {incr round} {
  lassign [clock_pins_over $clock_slew_limit] worst pin count over
  set best ""
  set best_slew 0
  dict for {name slew} $over {
    if {[dict exists $given_up $name]} continue
    if {$slew > $best_slew} {
      set best $name
      set best_slew $slew
    }
  }
  if {$best eq ""} {
    break
  }
  set cell [get_cells $best]
  set old_master [get_property $cell ref_name]
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $old_master -> base old_flavour] || $old_flavour eq "SL"} {
    swap_note [format "clock: %s %s at %.1f ps has no faster flavour" $best $old_master $best_slew]
    dict set given_up $best 1
    continue
  }
  set new_flavour [lindex $swap_flavours [expr {[lsearch $swap_flavours $old_flavour] + 1}]]
  set inst [sta::sta_to_db_inst $cell]
  set old [$inst getMaster]
  set new [[ord::get_db] findMaster ${base}_ASAP7_75t_$new_flavour]
  if {$new eq "NULL" || [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]
      || [lsort [lmap m [$old getMTerms] {$m getName}]] ne [lsort [lmap m [$new getMTerms] {$m getName}]]} {
    error "$old_master has no twin of flavour $new_flavour with its size and pins"
  }
  replace_cell $cell [lindex [get_lib_cells ${base}_ASAP7_75t_$new_flavour] 0]
  set after [net_worst_slew $cell]
  if {$after >= $best_slew} {
    replace_cell $cell [lindex [get_lib_cells $old_master] 0]
    swap_note [format "clock: %s %s to %s undone (%.1f ps to %.1f)" $best $old_master $new_flavour $best_slew $after]
    dict set given_up $best 1
    continue
  }
  if {![dict exists $swap_original $best]} {
    dict set swap_original $best $old_master
  }
  swap_note [format "clock: %s %s to %s, worst pin on its net %.1f ps to %.1f" $best $old_master $new_flavour $best_slew $after]
}

summary_line after
set out [open $report_dir/swap_clock.txt w]
puts $out [join $swap_log \n]
close $out

# The swaps that stand, one instance (its name in the database) and its new
# master a line.
set out [open $build_dir/swap_clock_list.txt.partial w]
dict for {name master} $swap_original {
  set now [[[$block findInst $name] getMaster] getName]
  if {$now ne $master} {
    puts $out [list $name $now]
  }
}
close $out
file rename -force $build_dir/swap_clock_list.txt.partial $build_dir/swap_clock_list.txt
