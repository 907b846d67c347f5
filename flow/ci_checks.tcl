source flow/open.tcl
open_checkpoint place
set mode $::env(MODE)
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/$mode.sdc"}]
set failures 0

proc verdict {item passed detail} {
  global failures
  puts [format "%-4s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr failures
  }
}

# CONSTRAINTS
# Every warning while the SDC is read counts, a name that matches nothing first of all.
if {[catch {tee -variable sdc_log -quiet [list read_sdc $sdc_file]} error]} {
  verdict "$mode sdc read" 0 $error
} else {
  set warnings [regexp -all -inline -line {^.*(WARNING|Warning|ERROR).*$} $sdc_log]
  verdict "$mode sdc read" [expr {[llength $warnings] == 0}] [join $warnings "; "]
}

tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks}
set problems {}
foreach line [split [string trim $setup_log] "\n"] {
  if {[string match "Warning:*" $line]} continue
  lappend problems [string trim $line]
}
verdict "$mode constrained" [expr {[llength $problems] == 0}] \
  "[llength $problems] unconstrained or unclocked [lrange $problems 0 9]"

# MACROS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set die [$block getDieArea]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "off the manufacturing grid"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
    lappend problems "off the placement grid"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "overlaps $other_name"
    }
  }
  lappend macros [list $name $box]
  verdict "macro legal" [expr {[llength $problems] == 0}] "$name [join $problems {, }]"
}
verdict "macro count" [expr {[llength $macros] == 20}] "[llength $macros] macros"

# SUPPLIES
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict "supply pins" [expr {[llength $unconnected] == 0}] "[llength $unconnected] unconnected [lrange $unconnected 0 4]"

foreach net [list $power_net $ground_net] {
  set passed [expr {![catch {check_power_grid -net $net -floorplanning} error]}]
  verdict "power grid $net" $passed [expr {$passed ? "" : $error}]
}

if {$failures} {
  puts "ci checks: $failures failed"
  exit 1
}
puts "ci checks: all passed"
