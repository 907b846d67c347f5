# EXTRACTION
# The routed database is extracted with the platform's rules, and the one SPEF
# is read for each corner by itself, as sign-off reads it. The port budgets
# take the mean clock arrival when the SDC is read, so the SPEF comes first.
proc read_extracted {spef {constraints read_flow_constraints}} {
  global rcx_rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  $constraints
}

# NET NAMES
# A net named like a cell loses its wires when the SPEF is read back, and
# Verilog readers refuse the netlist, so such a net takes a suffix.
proc rename_nets_named_like_cells {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
      incr renamed
    }
  }
  puts "NETS $renamed nets named like cells take the suffix _net"
  return $renamed
}
