# every second LVT or RVT cell swapped for its SLVT twin
set db [ord::get_db]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} continue
  if {[incr index] % 2} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}
