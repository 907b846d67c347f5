# PROBE: THE CLUSTER DRIVERS' THRESHOLD FLAVOUR ON A ROUTED DATABASE
# On the routed checkpoint of make correlate and its extraction (correlate.spef),
# this reads the worst setup and hold slack, the flop arrivals' percentiles and
# the setup slack of the clock-gate enables among the worst setup endpoints,
# then swaps every clock gate and leaf buffer of the regular flavour for the
# same size in the flops' flavour and reads them again. The swap keeps each
# cell's footprint, so the extracted wires stand for both readings. Nothing is
# saved.
source flow/open.tcl
source flow/measure.tcl
source flow/clock_report.tcl
source flow/clock_clusters.tcl

set extracted $build_dir/correlate.spef
if {![file exists $extracted]} {
  error "PROBE $extracted is missing: run make correlate first"
}
open_checkpoint droute
file mkdir $report_dir
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $extracted
}
read_flow_constraints

# The enables read are those among the worst 200 setup endpoints before the swap.
set enables {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  set pin [get_property $path endpoint]
  if {[string match */ENA [get_full_name $pin]]} {
    lappend enables $pin
  }
}
if {![llength $enables]} {
  error "PROBE no clock-gate enable among the worst 200 setup endpoints"
}

proc read_state {name} {
  global enables report_dir
  report_flop_spread $report_dir/probe_flavour_spread_$name.txt
  puts [format "PROBE %-8s setup %7.1f ps  hold %7.1f ps" $name \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  set worst 1e9
  set sum 0.0
  foreach pin $enables {
    set slack [expr {min([get_property $pin slack_max_rise], [get_property $pin slack_max_fall])}]
    set worst [expr {min($worst, $slack)}]
    set sum [expr {$sum + $slack}]
  }
  puts [format "PROBE %-8s %d enables: worst %.1f ps, mean %.1f ps" $name [llength $enables] $worst [expr {$sum / [llength $enables]}]]
}

read_state regular
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICGx\d+|BUFx\d+f?)_ASAP7_75t_R$} $master -> size]} continue
  if {![string match ICG* $master] && ![regexp {^(reg_)?clock_leaf_} [$inst getName]]} continue
  $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
  incr swapped
}
if {$swapped == 0} {
  error "PROBE no clock gate or leaf buffer of the regular flavour to swap"
}
puts "PROBE $swapped cluster drivers swapped to the flops' flavour"
read_state lvt
