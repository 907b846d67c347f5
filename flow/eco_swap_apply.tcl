source flow/open.tcl

# ECO STAGE, FLAVOUR SWAPS MADE
# The swaps that flow/eco_swap.tcl chose on the extracted wires (swap_list.txt)
# are made here on the second pass's database as the router left it, patches
# and all; this session extracts nothing. Each instance must hold the master
# that the list's new one swaps with (same name but for the flavour, same size
# and pins), or the stage stops.
open_checkpoint eco2
set block [ord::get_db_block]
set db [ord::get_db]
set list [open $build_dir/swap_list.txt]
set lines [split [string trim [read $list]] \n]
close $list
set made 0
foreach line $lines {
  if {$line eq ""} continue
  if {[llength $line] != 2} {
    error "swap_list.txt: unreadable line \"$line\""
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "swap_list.txt: no instance $name or no master $master_name"
  }
  set old [$inst getMaster]
  regsub {_ASAP7_75t_(L|R|SL)$} [$old getName] {} old_base
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} new_base
  set old_pins [lsort [lmap mterm [$old getMTerms] {$mterm getName}]]
  set new_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  if {$old_base ne $new_base || [$old getWidth] != [$master getWidth] \
      || [$old getHeight] != [$master getHeight] || $old_pins ne $new_pins} {
    error "swap_list.txt: $name is [$old getName], which $master_name does not replace in place"
  }
  if {![$inst swapMaster $master]} {
    error "swapMaster failed on $name"
  }
  incr made
}
puts "SWAP $made swaps made on the second pass's database"
save_checkpoint swap
