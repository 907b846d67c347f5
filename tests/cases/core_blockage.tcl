# 140 x 50 um blockage in the north strip
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
odb::dbBlockage_create $block [expr {20 * $dbu}] [expr {232 * $dbu}] [expr {160 * $dbu}] [expr {282 * $dbu}]
