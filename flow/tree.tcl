source flow/open.tcl
source flow/measure.tcl
source flow/clock_report.tcl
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

# FLOP TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets

# SKEW
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set balance_target [arrival_percentile [clk_flop_pins] $balance_fraction]
balance_gates $balance_buffer $balance_target $gate_step
set late_port_registers {cq0_* cq1_* hw_aw* hw_w*}
set late_port_offset 25.0                      ;# ps, inside the port-register window
balance_flop_leaves $balance_buffer $balance_target $leaf_step $balance_passes

source flow/scan_reorder.tcl

# SRAM ROOT
# It hangs on the core net for now, beside the clock input, and moves to a
# tree net of the right arrival in the next stage.
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] sram_clock_root]
[$sram_root findITerm A] connect $core_net
[$sram_root findITerm Y] connect $sram_net
$sram_root setLocation [expr {round($clock_x * $dbu)}] [expr {round(($core_margin + $south_strip) * $dbu)}]
$sram_root setPlacementStatus PLACED
detailed_placement -max_displacement $max_displacement

save_checkpoint tree
