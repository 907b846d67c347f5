# PROBE: WIRE AND CELL DELAY OF THE WORST PATHS, ESTIMATE AGAINST EXTRACTION
# On the routed checkpoint of make correlate, this writes the worst setup path
# to each of the extraction's worst endpoints (PROBE_ENDPOINTS of them, across
# all path groups) with every pin's slew, load and delay: first on the
# extraction (correlate.spef of make correlate), then on the global-route
# estimate with each layer-figure file of PROBE_LAYER_RC (a list; the default
# is flow/layer_rc.tcl). scripts/wire_delay_arcs.py then splits each path's
# difference between the views into wire arcs (driver to load pin) and cell
# arcs (input to output pin).
source flow/open.tcl
source flow/extract.tcl

set endpoint_count [expr {[info exists ::env(PROBE_ENDPOINTS)] ? $::env(PROBE_ENDPOINTS) : 300}]
set rc_files [expr {[info exists ::env(PROBE_LAYER_RC)] ? $::env(PROBE_LAYER_RC) : "flow/layer_rc.tcl"}]
set extracted $build_dir/correlate.spef
foreach file [list {*}$rc_files $extracted] {
  if {![file exists $file]} {
    error "PROBE $file is missing"
  }
}
open_checkpoint droute
file mkdir $report_dir
rename_nets_named_like_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set ::clock_tree_built 1

proc write_paths {file endpoints} {
  sta::redirect_file_begin $file
  foreach name $endpoints {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
      sta::redirect_file_end
      error "PROBE endpoint $name not found"
    }
    report_checks -to $object -path_delay max -fields {input_pins slew capacitance fanout net} -digits 1 -no_line_splits
  }
  sta::redirect_file_end
}

# EXTRACTION
foreach corner {slow fast} {
  read_spef -corner $corner $extracted
}
read_flow_constraints
set endpoints {}
foreach path [find_timing_paths -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1 -sort_by_slack] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
puts "PROBE extracted: worst setup slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, [llength $endpoints] endpoints"
write_paths $report_dir/probe_wire_delay_extracted.rpt $endpoints

# ESTIMATES
set index 0
foreach rc_file $rc_files {
  source $rc_file
  estimate_parasitics -global_routing
  read_flow_constraints
  puts "PROBE estimate $index ($rc_file): worst setup slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
  write_paths $report_dir/probe_wire_delay_estimate_$index.rpt $endpoints
  incr index
}
