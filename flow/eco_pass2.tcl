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
# On the base's first ECO route both the design-rule repair (at a 5% margin,
# with no miss to mend) and the setup repair stopped at once with RSZ-0074
# ("Failed to build tree from global routes for pin 'load_slew28020/Y' and net
# 'net28020' ...: found route to 2 pins, expected 3"). The net's guides reach
# every pin's gcell; its load rebuffer35386/A, which the first pass put in,
# straddles a gcell edge. After the first pass's trims the guides' estimate
# warned EST-0026 (missing route to pin) on 65 nets, nearly all of them nets of
# the first pass's new cells.
#
# So design rules are repaired only where the first pass left a miss, and at no
# margin. A net on which a repair stops with RSZ-0074 is set dont-touch with
# its driver, and the repair runs again. On the base the setup repair's first
# run had taken the worst slack from -6.1 to +8.1 ps in its own view when it
# stopped, and the run after it started from there, so a repair that stops
# again on a net already left out, or after 20 nets, keeps what it did and the
# pass goes on (the outcome lists it). Any other stop keeps the first pass's database
# (eco_pass2_keep), with the error in the outcome.
set eco_pass2_excluded {}
set eco_pass2_stopped {}

proc eco_pass2_run {body} {
  global eco_pass2_excluded eco_pass2_stopped
  while {1} {
    utl::teeStringBegin
    set failed [catch {uplevel #0 $body} error]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {RSZ-0074\] [^\n]*pin '([^']+)' and net '([^']+)'} $output -> pin net]} {
      eco_pass2_keep "the repair \"$body\" stopped: $error"
    }
    if {$net in $eco_pass2_excluded || [llength $eco_pass2_excluded] >= 20} {
      lappend eco_pass2_stopped "[lindex $body 0] on $net"
      puts "ECO pass 2: RSZ-0074 again on $net; the repair keeps what it did and the pass goes on"
      return
    }
    set_dont_touch [get_nets $net]
    set_dont_touch [get_cells -of_objects [get_pins $pin]]
    lappend eco_pass2_excluded $net
    puts "ECO pass 2: RSZ-0074 on $net, which is set dont-touch with its driver; the repair runs again"
  }
}

proc eco_pass2_repairs {} {
  global eco_setup_margin eco_hold_margin eco_pass2_excluded eco_pass2_stopped
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    eco_pass2_run {repair_design}
  } else {
    puts "ECO pass 2: no slew or capacitance miss, no design-rule repair"
  }
  eco_pass2_run [list repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100]
  eco_pass2_run [list repair_hold $eco_hold_margin]
  foreach net $eco_pass2_excluded {
    unset_dont_touch [get_nets $net]
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == output"] {
      unset_dont_touch [get_cells -of_objects $pin]
    }
  }
  eco_pass2_outcome [format "repaired; nets left out after RSZ-0074: %s; repairs stopped early: %s" \
    [expr {[llength $eco_pass2_excluded] ? $eco_pass2_excluded : "none"}] \
    [expr {[llength $eco_pass2_stopped] ? [join $eco_pass2_stopped ", "] : "none"}]]
}
