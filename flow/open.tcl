source flow/settings.tcl

# CORNERS
# The platform's libraries disagree on a few arcs between corners, and the
# SRAMs' one typical view is read for both corners. The warnings are about that.
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $lib_files($corner) {
    read_liberty -corner $corner $lib
  }
}

set_thread_count $threads

proc prepare_design {} {
  global dont_use rc_file

  # Scan flops stay sizeable in layout, unlike in synthesis.
  foreach pattern [lsearch -all -inline -not $dont_use SDF*] {
    set_dont_use [get_lib_cells $pattern]
  }
  source $rc_file
}

# The platform's *xp* pattern also bars the hold delay cells. They are freed for
# hold repair alone, because design repair otherwise takes them as fanout
# buffers.
proc repair_hold {margin} {
  set delay_cells [get_lib_cells HB*xp67_ASAP7*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $delay_cells
}

proc open_checkpoint {stage} {
  global build_dir
  read_db $build_dir/$stage.odb
  prepare_design
}

proc save_checkpoint {stage} {
  global build_dir
  write_db $build_dir/$stage.odb.partial
  file rename -force $build_dir/$stage.odb.partial $build_dir/$stage.odb
}

# The flow leaves scan_en free, so that the shift paths get their hold repair,
# and leaves its setup to the shift mode, where it is timed at 10 ns against its
# 2.5 ns budget.
proc read_flow_constraints {} {
  read_sdc constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}
