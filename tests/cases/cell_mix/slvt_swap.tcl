# Two in five standard cells moved to their SLVT twins, which takes the share past 35%.
read_db $::env(CHECK_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set index 0
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem vt]} continue
  if {[incr index] % 5 >= 2} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(DAMAGED_ODB)
