read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# tx_valid moved from the east edge to the west edge
set bpin [lindex [[$block findBTerm tx_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set y [$box yMin]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 0 $y $width [expr {$y + $height}]
write_db $::env(DAMAGED_ODB)
