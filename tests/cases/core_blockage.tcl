# 140 x 30 um blockage in the north strip
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
odb::dbBlockage_create $block [expr {20 * $dbu}] [expr {240 * $dbu}] [expr {160 * $dbu}] [expr {270 * $dbu}]
