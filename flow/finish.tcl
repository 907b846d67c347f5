source flow/open.tcl
source flow/measure.tcl
source flow/clock_report.tcl
open_checkpoint droute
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

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef

# REPORTS
# The port budgets take the mean clock arrival when the SDC is read, so the
# SPEF comes first.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
report_stage_summary final
report_clock_arrivals $report_dir/final_clock.txt

# LAYOUT PICTURE
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $report_dir/final.png
