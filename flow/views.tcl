source flow/settings.tcl

# CORNER
# One corner a session: with both loaded, the fast model was given the slow
# corner's clock-to-output, which would hide hold misses at the top.
# The typical corner's libraries are read the way sign-off reads them; the
# SRAMs' one typical view serves every corner.
set corner $::env(VIEW_CORNER)
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
define_corners $corner
if {$corner eq "typical"} {
  set lib_files(typical) {}
  foreach flavour $vt_flavours {
    set vt [dict get $vt_names $flavour]
    foreach {group date} $lib_groups {
      set name asap7sc7p5t_${group}_${vt}_TT_nldm_$date.lib
      if {[file exists $platform_dir/lib/NLDM/$name]} {
        lappend lib_files(typical) $platform_dir/lib/NLDM/$name
      } else {
        lappend lib_files(typical) $build_dir/lib/$name
      }
    }
  }
  foreach master $macro_masters {
    lappend lib_files(typical) $platform_dir/lib/NLDM/$master.lib
  }
}
foreach lib $lib_files($corner) {
  read_liberty $lib
}
set_thread_count $threads

# DESIGN
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

# CONSTRAINTS
# The model is written without the input driving cell, which the top adds
# itself, and with the clock tree's own latency only.
set ::clock_tree_built 1
set view_dir $build_dir/views
file mkdir $view_dir
set input [open constraints/func.sdc]
set output [open $view_dir/${design}_model.sdc w]
foreach line [split [read $input] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $output $line
  }
}
close $input
close $output
read_sdc $view_dir/${design}_model.sdc
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog -remove_cells {FILLER* DECAP*} $view_dir/$design.v
}
