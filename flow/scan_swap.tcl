# SCAN FLOP SWAP
# Each DFFHQN becomes the SDFH of its size, which keeps D and QN. Flops with an
# asynchronous reset have no scan twin and stay out of the chains. SE and SI
# stay open until the chains are stitched after placement, so that the placer
# sees no scan_en net of 20,000 pins.
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> suffix]} continue
  set scan_master [[ord::get_db] findMaster SDFH$suffix]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  incr swapped
}
set kept [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
puts "SCAN $swapped flops swapped to scan flops, $kept flops kept"
