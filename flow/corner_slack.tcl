# FINAL SLACK BY CORNER AND MODE
# One corner in a session, as sign-off times it, with the final database's
# SPEF and one mode's constraints: CORNER is SS, TT or FF, MODE func or shift.
source flow/settings.tcl
set process $::env(CORNER)
set mode $::env(MODE)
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
      read_liberty $build_dir/lib/$name
    }
  }
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_thread_count $threads

set out [open $report_dir/final_slack_${mode}_$process.txt w]
foreach check {max min} {
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  set failing 0
  foreach path [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    incr failing
  }
  puts $out [format "%-5s %-2s %-5s worst %8.1f ps  TNS %10.1f ps  failing endpoints %6d" $mode $process $kind \
    [expr {[sta::worst_slack_cmd $check] * 1e12}] [expr {[sta::total_negative_slack_cmd $check] * 1e12}] $failing]
}
close $out
puts [exec cat $report_dir/final_slack_${mode}_$process.txt]
