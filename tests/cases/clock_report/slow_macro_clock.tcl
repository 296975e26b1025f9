# The read clock of macro 7 runs through eight delay cells ahead of its pin, which puts that
# pin several hundred picoseconds behind the rest of the core tree.
read_db $::env(CHECK_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set macro NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {gen_sram\\?\[7\\?\]} [$inst getName]]} {
    set macro $inst
  }
}
if {$macro eq "NULL"} {
  error "no macro 7"
}
set pin [$macro findITerm rclk]
set net [$pin getNet]
$pin disconnect
set master [$db findMaster HB4xp67_ASAP7_75t_R]
lassign [$macro getOrigin] x y
for {set index 0} {$index < 8} {incr index} {
  set cell [odb::dbInst_create $block $master delay_rclk_$index]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block delay_rclk_net_$index]
  [$cell findITerm Y] connect $net
}
$pin connect $net
write_db $::env(DAMAGED_ODB)
