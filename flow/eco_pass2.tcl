# ECO STAGE, SECOND PASS
# Sourced by flow/eco.tcl when ECO_PASS=2, on the first pass's route (eco).
# The outcome goes to reports/eco2_outcome.txt, which make eco2 prints.

proc eco_pass2_outcome {text} {
  global report_dir
  set out [open $report_dir/eco2_outcome.txt w]
  puts $out $text
  close $out
  puts "ECO pass 2: $text"
}

# The first pass's database is kept as eco2 when its route meets setup at the
# slow corner, hold at the fast corner, and every slew and capacitance limit in
# this stage's view (the SRAM lead is checked on the final database), and when
# the repairs below cannot run.
proc eco_pass2_keep {text} {
  global build_dir
  file copy -force $build_dir/eco.odb $build_dir/eco2.odb
  eco_pass2_outcome "$text; the first pass's database is kept"
  exit
}

proc eco_pass2_keep_if_met {} {
  set setup [sta::worst_slack_scene [sta::find_scene slow] max]
  set hold [sta::worst_slack_scene [sta::find_scene fast] min]
  set drv [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$setup >= 0 && $hold >= 0 && $drv == 0} {
    eco_pass2_keep [format "setup %.1f ps, hold %.1f ps, no slew or capacitance miss" \
      [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
  }
}

# REPAIRS
# Design rules are repaired only where the first pass left a miss, and at no
# margin. A repair that stops other than on RSZ-0074 (flow/eco_repairs.tcl)
# keeps the first pass's database, with the error in the outcome.
proc eco_pass2_repairs {} {
  global eco_setup_margin eco_hold_margin
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    eco_run_repair {repair_design} eco_pass2_keep
  } else {
    puts "ECO pass 2: no slew or capacitance miss, no design-rule repair"
  }
  eco_run_repair [list repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100] eco_pass2_keep
  eco_run_repair [list repair_hold $eco_hold_margin] eco_pass2_keep
  eco_release_excluded
  eco_pass2_outcome "repaired; [eco_repair_outcome]"
}
