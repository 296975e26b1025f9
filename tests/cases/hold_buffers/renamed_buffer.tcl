# One hold buffer renamed out of the hold<N> pattern, with everything else unchanged.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    puts "renaming [$inst getName] to delay_renamed"
    $inst rename delay_renamed
    set renamed 1
    break
  }
}
if {!$renamed} {
  error "no hold buffer to rename"
}
write_db $::env(DAMAGED_ODB)
