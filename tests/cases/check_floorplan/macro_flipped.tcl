read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Bank 1, slice 2 turned to face west and pushed 3 um off the spine
foreach inst [$block getInsts] {
  if {[regexp {gen_sram\\?\[8\\?\]} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    lassign [$inst getOrigin] x y
    $inst setOrigin [expr {$x + 3000}] $y
  }
}
write_db $::env(DAMAGED_ODB)
