# every gap filled with decap and fill cells of all three flavours
set spacers {}
foreach flavour {L R SL} {
  foreach master {DECAPx10 DECAPx4 DECAPx1 FILLER FILLERxp5} {
    lappend spacers ${master}_ASAP7_75t_$flavour
  }
}
filler_placement $spacers
