source flow/settings.tcl

set stage $::env(STAGE)
read_db $build_dir/$stage.odb
write_verilog $build_dir/$stage.v.partial
file rename -force $build_dir/$stage.v.partial $build_dir/$stage.v
