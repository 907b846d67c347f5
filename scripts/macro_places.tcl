# Each macro of block that stands elsewhere or turned in the database at base_path,
# or is missing from it, and the number compared.
proc macro_differences {block base_path} {
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $base_path
  set base_block [[$base_db getChip] getBlock]
  set compared 0
  set moved {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set base_inst [$base_block findInst [$inst getName]]
    if {$base_inst eq "NULL"} {
      lappend moved "[$inst getName] (not in the base)"
      continue
    }
    incr compared
    if {[$inst getLocation] ne [$base_inst getLocation] || [$inst getOrient] ne [$base_inst getOrient]} {
      lappend moved "[$inst getName] at [$inst getLocation] [$inst getOrient], base [$base_inst getLocation] [$base_inst getOrient]"
    }
  }
  foreach base_inst [$base_block getInsts] {
    if {[[$base_inst getMaster] isBlock] && [$block findInst [$base_inst getName]] eq "NULL"} {
      lappend moved "[$base_inst getName] (only in the base)"
    }
  }
  return [list $compared $moved]
}
