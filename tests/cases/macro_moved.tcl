# One macro of the base moved by a row, for the drop's floorplan check to find.
odb::read_db [ord::get_db] $::env(BASE_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 270}]
    $inst setPlacementStatus $status
    break
  }
}
write_db $::env(MOVED_DB)
