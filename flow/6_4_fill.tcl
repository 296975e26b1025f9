source flow/load.tcl
set_thread_count $backend_threads
read_db $out_dir/6_3_eco.odb

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect

# CHECKS
# Rows stop short of the macros, so once every row is full the cells cover the rows exactly.
set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + wide([$box dx]) * [$box dy]}]
}
set cell_area 0
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + wide([$master getWidth]) * [$master getHeight]}]
  if {[$master isFiller]} {
    incr fillers
  }
}
set dbu [$block getDbUnitsPerMicron]
set empty [expr {double($row_area - $cell_area) / $dbu / $dbu}]
puts [format "fill: %d filler cells, %.3f um2 of rows left empty" $fillers $empty]
if {$row_area != $cell_area} {
  error [format "fill: rows and cells differ by %.3f um2" $empty]
}

write_db $out_dir/6_4_fill.odb
