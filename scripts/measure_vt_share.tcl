source flow/settings.tcl

set slvt_limit 0.35

if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
  puts "FAIL database               [expr {[info exists ::env(DB)] ? "$::env(DB) not found" : "DB not set"}]"
  exit 1
}
set db $::env(DB)
read_db $db
set block [ord::get_db_block]

file mkdir $report_dir
set report_file $report_dir/[file rootname [file tail $db]]_vt_share.txt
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

figure - database $db

# CELLS BY FLAVOUR
# Taps, fill and decap are physical only and the macros have no flavour, so all
# three stay out of the count.
set flavours {L 0 R 0 SL 0}
set physical 0
set macros 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr flavours $flavour
  } else {
    dict incr unknown $name
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
figure - "standard cells" "$cells counted; $physical taps, fill and decap and $macros macros left out"
foreach flavour {L R SL} {
  set count [dict get $flavours $flavour]
  figure - "_ASAP7_75t_$flavour" [format "%d cells, %.1f %%" $count [expr {$cells ? 100.0 * $count / $cells : 0.0}]]
}
if {[dict size $unknown]} {
  figure 0 "no flavour" [lsort [dict keys $unknown]]
}

# SLVT SHARE
if {$cells == 0} {
  figure 0 "SLVT share" "no standard cell found"
} else {
  set share [expr {double([dict get $flavours SL]) / $cells}]
  figure [expr {$share <= $slvt_limit}] "SLVT share" \
    [format "%.1f %% of standard cells, limit %.0f %%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
}

close $report
if {$failures} {
  puts "measure_vt_share: $failures failed, report in $report_file"
  exit 1
}
puts "measure_vt_share: passed, report in $report_file"
