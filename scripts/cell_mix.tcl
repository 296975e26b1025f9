set slvt_limit 0.35
set check_dir [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks"}]
file mkdir $check_dir

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL cell_mix: no database, set CHECK_ODB to an existing .odb"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# CELLS BY KIND AND THRESHOLD
set problems {}
set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
set physical 0
set physical_area 0.0
foreach vt {L R SL} {
  set count($vt) 0
  set vt_area($vt) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [area_um2 $master]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
    incr physical
    set physical_area [expr {$physical_area + $area}]
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    incr cells
    incr count($vt)
    set cell_area [expr {$cell_area + $area}]
    set vt_area($vt) [expr {$vt_area($vt) + $area}]
  } else {
    lappend problems "[$inst getName] ([$master getName]) has no threshold suffix"
  }
}
if {!$cells} {
  lappend problems "the database holds no standard cells"
}

# REPORT
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set slvt_share [expr {$cells ? double($count(SL)) / $cells : 0.0}]
set report [format "database     %s" $::env(CHECK_ODB)]
append report \n[format "core         %.3f x %.3f um, %.1f um2" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
append report \n[format "cells        %7d  %9.1f um2" $cells $cell_area]
append report \n[format "macros       %7d  %9.1f um2" $macros $macro_area]
append report \n[format "taps, fill   %7d  %9.1f um2" $physical $physical_area]
append report \n[format "utilization  %.1f%% cells and macros, %.1f%% with taps and fill" [expr {$utilization * 100}] \
  [expr {($cell_area + $macro_area + $physical_area) / $core_area * 100}]]
append report \n[format "%-12s %7s %8s %11s %8s" threshold cells of_cells area_um2 of_area]
foreach {vt label} {L LVT R RVT SL SLVT} {
  append report \n[format "%-12s %7d %7.1f%% %11.1f %7.1f%%" $label $count($vt) \
    [expr {$cells ? 100.0 * $count($vt) / $cells : 0}] $vt_area($vt) [expr {$cell_area > 0 ? 100 * $vt_area($vt) / $cell_area : 0}]]
}
set stream [open $check_dir/cell_mix.txt w]
puts $stream $report
close $stream
puts $report

if {$slvt_share > $slvt_limit} {
  lappend problems [format "SLVT is %.1f%% of cells, limit %.0f%%" [expr {$slvt_share * 100}] [expr {$slvt_limit * 100}]]
}
foreach problem [lrange $problems 0 19] {
  puts "FAIL cell_mix: $problem"
}
if {[llength $problems]} {
  exit 1
}
puts [format "PASS cell_mix: SLVT %.1f%% of %d cells (limit %.0f%%), utilization %.1f%%" \
  [expr {$slvt_share * 100}] $cells [expr {$slvt_limit * 100}] [expr {$utilization * 100}]]
