yosys -import
source flow/settings.tcl
set rtl_files $::env(RTL_FILES)

# LIBRARIES
# Cells and SRAMs come in as black boxes, so the wrappers bind to the macros.
foreach lib $lib_files(slow) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set lib_args {}
foreach lib $lib_files(slow) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# ELABORATION
read_slang -D SYNTHESIS --top $design {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# The gates that rxd_clock_gate instantiates stay even where their enable is constant.
setattr -set keep 1 t:ICG*

# MEMORIES
# Arrays are mapped to flops before synth, whose memory pass would widen the
# queue positions into words of four and copy a read address register.
yosys proc
memory -nordff -nowiden

# GENERIC SYNTHESIS
# Flops stay apart until generic synthesis is done, since opt_merge would
# otherwise fold equal registers into one and the others lose their names.
# The guard also holds unread flops, which opt_clean removes once it is lifted.
setattr -set keep 1 -set merge_guard 1 t:\$*dff* a:keep %d
synth -top $design -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge
setattr -unset keep -unset merge_guard a:merge_guard
opt_clean -purge

# FLOPS
# Name each flop after its register before mapping, so equivalence can pair them.
splitnets
yosys rename -wire t:*DFF*
set flop_lib [lindex [lsearch -all -inline $lib_files(slow) *SEQ*] 0]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# LOGIC
setundef -zero
set constraint_file $build_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell $abc_driver"
puts $constraint "set_load $abc_load_ff"
close $constraint
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $constraint_file -D $clock_period

# NETLIST CLEAN-UP
splitnets
opt_clean -purge
# One tie cell per constant input, so no tie net crosses the die.
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# REPORTS
file mkdir $report_dir
tee -o $report_dir/synth_stat.txt stat {*}$lib_args

proc count_cells {args} {
  return [lindex [tee -q -s result.string select -count {*}$args] 0]
}
set total [count_cells t:*]
set logic [count_cells t:* t:BUF* %d t:HB* %d t:TIE* %d]
set slvt [count_cells t:*_ASAP7_75t_SL]
set summary [open $report_dir/synth_cells.txt w]
puts $summary "cells $total"
puts $summary "cells without buffers and ties $logic"
puts $summary "SLVT share [format %.1f [expr {100.0 * $slvt / $total}]] %"
close $summary

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
