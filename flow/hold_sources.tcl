# HOLD BUFFER SOURCES
# Counts the hold buffers of a checkpoint (HOLD_STAGE, default groute) by the
# start of the chain that each one sits on: the first driver that is not itself
# a hold buffer, a macro or register output or an input port, with bus and
# array indices folded to N. Reads the database alone, without timing.
source flow/settings.tcl
set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "groute"}]
read_db $build_dir/$stage.odb
file mkdir $report_dir
set block [ord::get_db_block]

proc input_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        return [list iterm $driver]
      }
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      return [list bterm $bterm]
    }
  }
  return {}
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  set driver [input_driver $inst]
  while {[lindex $driver 0] eq "iterm" && [string match hold* [[[lindex $driver 1] getInst] getName]]} {
    set driver [input_driver [[lindex $driver 1] getInst]]
  }
  switch [lindex $driver 0] {
    iterm {
      set iterm [lindex $driver 1]
      set inst_driver [$iterm getInst]
      set key "[$inst_driver getName]/[[$iterm getMTerm] getName] [[$inst_driver getMaster] getName]"
    }
    bterm {
      set key "port [[lindex $driver 1] getName]"
    }
    default {
      error "hold buffer [$inst getName] has no driver"
    }
  }
  regsub -all {[0-9]+} $key N key
  regsub -all {\\} $key {} key
  dict incr counts $key
}
set out [open $report_dir/${stage}_hold_sources.txt w]
puts $out "hold buffers on the $stage checkpoint: $total, by the start of their chain"
foreach entry [lsort -integer -decreasing -index 1 [lmap {key count} $counts {list $key $count}]] {
  puts $out [format "%6d  %s" [lindex $entry 1] [lindex $entry 0]]
}
close $out
puts [exec head -n 12 $report_dir/${stage}_hold_sources.txt]
