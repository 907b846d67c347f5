source flow/open.tcl
source flow/measure.tcl
source flow/clock_report.tcl
source flow/clock_clusters.tcl
open_checkpoint dplace
read_flow_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um; the tree runs on M5 at 19.
set_wire_rc -clock -layer M5

# CLOCK INPUT
# The port's driver is a BUFx2, so one buffer at the pin takes the whole tree.
set clock_net [[$block findBTerm clk] getNet]
set clock_pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x [expr {[$clock_pin_box xMin] / double($dbu)}]
insert_buffer -buffer_cell $clock_input_buffer \
  -load_pins [get_pins -of_objects [get_nets clk] -filter "direction == input"] \
  -location [list $clock_x [expr {$core_margin + 1.0}]] -buffer_name clock_input -net_name clock_core
set core_net [[[[lindex [$clock_net getITerms] 0] getInst] findITerm Y] getNet]

# SRAM LEAVES
# The macros leave the flop tree, because the builder would balance them with
# the flops. Each gets a buffer at its pin instead, on a net of its own that the
# next stage builds out ahead of the flop mean.
set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] ne $core_net} {
    error "[$inst getName]/clk is not on the core clock net"
  }
  $iterm disconnect

  # just outside the pin-edge keep-out
  lassign [$iterm getAvgXY] found pin_x pin_y
  set macro_box [$inst getBBox]
  set west [expr {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])}]
  set offset [expr {round(4.0 * $dbu)}]
  set x [expr {$west ? [$macro_box xMin] - $offset : [$macro_box xMax] + $offset}]

  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $sram_leaf_buffer] sram_clock_leaf_$index]
  set leaf_net [odb::dbNet_create $block sram_clock_$index]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $sram_net
  [$leaf findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  $leaf setLocation $x $pin_y
  $leaf setPlacementStatus PLACED
  incr index
}
puts "CTS $index SRAM clock pins taken off the flop tree"

# LEAF CLUSTERS
set clock_cluster_span_max 60.0                ;# um, width plus height, cut whatever its count
set reg_net [[$block findBTerm reg_clk] getNet]
cluster_clock $core_net $clock_leaf_buffer $clock_cluster_size clock_leaf
cluster_clock $reg_net $clock_leaf_buffer $clock_cluster_size reg_clock_leaf
detailed_placement -max_displacement $max_displacement

# ROOT TREE
# The builder's own tree left the cluster drivers' inputs over 100 ps apart at
# the slow corner, mostly in its last level, where one buffer drove three
# sinks and another eleven over long wires.
set tree_top [build_clock_tree $core_net $clock_tree_depth $clock_tap_buffer $clock_tree_buffer clock_tree]
buffer_trunk $tree_top $clock_tree_buffer $clock_trunk_step
clock_tree_synthesis -clk_nets [$reg_net getName] -root_buf $clock_root_buffer -buf_list $clock_buffers
detailed_placement -max_displacement $max_displacement

# SIZES
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_tree_sizes $clock_size_passes $clock_size_tolerance

# CLOCK PIN SLEW
# Sign-off holds clock pins to 60 ps at the typical corner. On the routed
# tree of the renamed netlist a reg_clk pin read 63.0 ps there against 114 ps
# at the slow corner with the global-route estimate (a ratio of 0.55), so the
# tree's drivers are held to 90 ps at the slow corner, about 50 ps typical.
set clock_slew_limit 90.0
set clock_slew_passes 4
repair_clock_slew $clock_slew_limit $clock_slew_passes
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
source flow/scan_reorder.tcl

# SRAM ROOT
# It hangs on the core net for now, beside the top of the flop tree, and moves
# to a tree net of the right arrival in the next stage.
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] sram_clock_root]
[$sram_root findITerm A] connect $core_net
[$sram_root findITerm Y] connect $sram_net
$sram_root setLocation {*}[$tree_top getLocation]
$sram_root setPlacementStatus PLACED
detailed_placement -max_displacement $max_displacement

save_checkpoint tree

# REPORTS
estimate_parasitics -placement
file mkdir $report_dir
report_flop_spread $report_dir/tree_spread.txt
