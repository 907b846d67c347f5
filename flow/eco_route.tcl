source flow/open.tcl
# ECO_PASS as in flow/eco.tcl: pass 1 routes eco_repaired into eco, pass 2
# eco2_repaired into eco2.
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set eco_name [expr {$eco_pass == 1 ? "eco" : "eco2"}]
open_checkpoint ${eco_name}_repaired
file mkdir $report_dir

# DETAILED ROUTE
# The ECO stage left new guides on the nets that it changed and the old ones
# on every other net. Routed among the kept wires, the router's first iteration
# passed 43 GB in 7 minutes at 6 threads and was stopped, with markers between
# kept wires and the new cells; the whole block routed from no wires peaks near
# 40 GB at 8 threads. So every signal wire is taken off, and the block is routed
# again in the kept guides, which hold every unchanged net to the course that
# its extracted wires had.
set_thread_count [expr {min($threads, $droute_threads)}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "ECO $unwired nets lose their wires and keep their guides"
detailed_route -output_drc $report_dir/${eco_name}_drc.rpt -droute_end_iter $droute_iterations -verbose 1

# ANTENNAS
set eco_max_displacement {20 10}                ;# um, x and y, as in the repairs
set round 0
while {[check_antennas -report_file $report_dir/${eco_name}_antennas.rpt] && $round < 3} {
  repair_antennas
  detailed_placement -max_displacement $eco_max_displacement
  detailed_route -output_drc $report_dir/${eco_name}_drc.rpt -droute_end_iter $droute_iterations -verbose 1
  incr round
}
check_placement -verbose
global_connect

save_checkpoint $eco_name
