source flow/open.tcl
source flow/measure.tcl
source flow/clock_report.tcl
source flow/extract.tcl
open_checkpoint swap
file mkdir $report_dir

# FILL
# Fill cells of every Vt flavour that the rows hold: the filler placer matches
# each gap to its neighbours' implant, and stops on a flavour it has no fill for.
set fill_cells {}
foreach flavour $vt_flavours {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
check_placement -verbose
global_connect
rename_nets_named_like_cells
save_checkpoint final

# VIEWS
# Written ahead of the extraction, which drops the router's patches.
write_verilog $build_dir/final.v
write_def $build_dir/final.def

# EXTRACTION AND REPORTS
# The reports read the functional mode's constraints as they stand.
proc functional_constraints {} {
  read_sdc constraints/func.sdc
}
read_extracted $build_dir/final.spef functional_constraints
report_stage_summary final
report_clock_arrivals $report_dir/final_clock.txt

# LAYOUT PICTURE
# Wires and fill are hidden, so that the macro columns, the bands and the
# placement density show. The signal pins' centres go to a list, and make
# routed-picture marks them on the reduced copy.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::env(QT_QPA_PLATFORM) offscreen
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 800 \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option [list {Instances/Physical/Fill cell} false] \
  $report_dir/final.png
set pins [open $report_dir/final_pins.txt w]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $pins [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
close $pins
