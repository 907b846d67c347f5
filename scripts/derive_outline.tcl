source flow/open.tcl
source flow/measure.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BASE CELLS
# The same cells that utilization counts, so their mean size carries to the drop.
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
  incr cells
}
lassign [utilization] cell_area free_area ratio
lassign [box_microns [$block getCoreArea]] x0 y0 x1 y1
set taken [expr {($x1 - $x0) * ($y1 - $y0) - $free_area}]

# DROP
# Estimated from NUM_CQ, or measured on the drop's routed database (DROP_DB).
set package [open rtl/rxd_pkg.sv]
regexp {NUM_CQ\s*=\s*([0-9]+)} [read $package] -> queues
close $package
if {[info exists ::env(DROP_DB)]} {
  set drop_db [odb::dbDatabase_create]
  odb::read_db $drop_db $::env(DROP_DB)
  set drop_block [[$drop_db getChip] getBlock]
  set drop_cells [expr {-$cells}]
  set drop_area [expr {-$cell_area}]
  foreach inst [$drop_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
    incr drop_cells
    set drop_area [expr {$drop_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  set drop_label "drop cells (measured)"
} else {
  set drop_cells [expr {62.5 * $queues}]
  set drop_area [expr {$drop_cells * $cell_area / $cells}]
  set drop_label [format "drop cells (62.5 x %d)" $queues]
}

# OUTLINE
# Free area for 56% with the drop, plus macros and keep-outs, on a die 1.6 tall
# to 1 wide with the core margin all round. The width steps by 1.35 um (25
# sites), so that the height steps by 2.16 um (8 rows).
set free_needed [expr {($cell_area + $drop_area) / 0.56}]
set core_needed [expr {$free_needed + $taken}]
set m $core_margin
set a 1.6
set b [expr {-2.0 * $m * (1.0 + $a)}]
set c [expr {4.0 * $m * $m - $core_needed}]
set width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set width [expr {ceil($width / 1.35 - 1e-9) * 1.35}]
set height [expr {$width * 1.6}]
set core_area [expr {($width - 2 * $m) * ($height - 2 * $m)}]
set free [expr {$core_area - $taken}]

puts [format "OUTLINE base cells                %8d" $cells]
puts [format "OUTLINE base cell area            %10.1f um2" $cell_area]
puts [format "OUTLINE mean cell area            %10.4f um2" [expr {$cell_area / $cells}]]
puts [format "OUTLINE %-26s%8.0f" $drop_label $drop_cells]
puts [format "OUTLINE drop cell area            %10.1f um2" $drop_area]
puts [format "OUTLINE macros and keep-outs      %10.1f um2" $taken]
puts [format "OUTLINE free area for 56%%         %10.1f um2" $free_needed]
puts [format "OUTLINE core area needed          %10.1f um2" $core_needed]
puts [format "OUTLINE die                       %.2f x %.2f um" $width $height]
puts [format "OUTLINE base utilization          %10.1f %%" [expr {100 * $cell_area / $free}]]
puts [format "OUTLINE drop utilization          %10.1f %%" [expr {100 * ($cell_area + $drop_area) / $free}]]
