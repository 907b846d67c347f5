source flow/open.tcl
source flow/measure.tcl
source flow/clock_report.tcl
source flow/extract.tcl
open_checkpoint eco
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
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $report_dir/final.png
