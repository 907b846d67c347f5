source flow/settings.tcl
source flow/measure.tcl

if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
  puts "FAIL database               [expr {[info exists ::env(DB)] ? "$::env(DB) not found" : "DB not set"}]"
  exit 1
}
set db $::env(DB)
read_db $db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

file mkdir $report_dir
set report_file $report_dir/[file rootname [file tail $db]]_utilization.txt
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
    puts "measure_utilization: $failures failed, report in $report_file"
    exit 1
  }
  puts "measure_utilization: passed, report in $report_file"
  exit 0
}

figure - database $db

# REVISION
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
set windows {base {0.50 0.54} drop {0.0 0.56}}
if {![dict exists $windows $revision]} {
  figure 0 revision "'$revision' is neither base nor drop"
  finish
}
lassign [dict get $windows $revision] lowest highest
figure - revision $revision

# CELL CLASSES
# The classes only explain the figure; the area itself comes from the utilization proc.
set taps 0
set spacers 0
set macros 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
  } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
    incr spacers
  } else {
    incr cells
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
    }
  }
}
figure - "standard cells" "$cells counted, of which $taps taps; $spacers fill and decap left out"
figure [expr {$macros == 20}] macros "$macros of 20, with their keep-outs taken from the core"

# UTILIZATION
lassign [utilization] cell_area free_area ratio
figure - "standard cell area" [format "%.1f um2" $cell_area]
figure [expr {$free_area > 0}] "free core area" [format "%.1f um2" $free_area]
set window [expr {$lowest > 0 ? [format "window %.0f %% to %.0f %%" [expr {100 * $lowest}] [expr {100 * $highest}]] \
  : [format "limit %.0f %%" [expr {100 * $highest}]]}]
figure [expr {$ratio >= $lowest && $ratio <= $highest}] utilization \
  [format "%.1f %% for %s, %s" [expr {100 * $ratio}] $revision $window]

# OUTLINE
# The die follows rows and sites, so its height may miss 1.6 times the width by
# one row height or by 1.6 site widths, whichever is larger.
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set allowed [expr {max($row_height, 1.6 * $site_width)}]
set miss [expr {$height - 1.6 * $width}]
figure - die [format "%.3f x %.3f um" $width $height]
figure [expr {abs($miss) <= $allowed + 1e-6}] "height over width" \
  [format "%.4f, %.3f um from 1.6 times the width, %.3f um allowed" [expr {$height / $width}] $miss $allowed]

finish
