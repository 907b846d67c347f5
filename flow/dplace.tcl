source flow/open.tcl
source flow/measure.tcl
open_checkpoint repair
read_flow_constraints

# LEGALIZATION
# The bands beside the staging columns fill first; a wider search finds their
# last few cells a site.
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

save_checkpoint dplace

# REPORTS
# Clocks are still ideal: the figures carry the scan flops, the clock gates,
# the derates and the uncertainty, but no tree.
estimate_parasitics -placement
file mkdir $report_dir

# path groups by interface, for the summary only
set srams [get_cells -filter "ref_name =~ fakeram*" *]
group_path -name inputs -from [all_inputs -no_clocks]
group_path -name outputs -to [all_outputs]
group_path -name sram_reads -from $srams
group_path -name sram_writes -to $srams

report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $report_dir/dplace_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1 > $report_dir/dplace_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/dplace_drv.rpt
report_design_area > $report_dir/dplace_area.rpt

set summary [open $report_dir/dplace_summary.txt w]
set slow [sta::find_scene slow]
puts $summary [format "setup worst slack, slow  %8.1f ps" [expr {[sta::worst_slack_scene $slow max] * 1e12}]]
puts $summary [format "setup TNS, slow          %8.1f ps" [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}]]
set fast [sta::find_scene fast]
puts $summary [format "hold worst slack, fast   %8.1f ps" [expr {[sta::worst_slack_scene $fast min] * 1e12}]]
puts $summary [format "hold TNS, fast           %8.1f ps" [expr {[sta::total_negative_slack_scene_cmd $fast min] * 1e12}]]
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
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  incr cells
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
puts $summary [format "instances                %8d" $cells]
puts $summary [format "SLVT share               %8.1f %%" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "standard cell area       %8.1f um2" $cell_area]
puts $summary [format "free core area           %8.1f um2" $free_area]
puts $summary [format "utilization              %8.1f %%" [expr {100 * $ratio}]]
close $summary
puts [exec cat $report_dir/dplace_summary.txt]

# LAYOUT PICTURE
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $report_dir/dplace.png
