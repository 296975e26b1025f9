source flow/load.tcl
source flow/backend_report.tcl
set_thread_count $backend_threads
set base_dir $::env(ECO_BASE_DIR)
read_db $base_dir/6_final.odb
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
setup_timing
set_propagated_clock [all_clocks]
foreach corner {ss tt ff} {
  read_spef -corner $corner $base_dir/6_final.spef
}

# SIGN REGISTERS
# Pilot j takes emitted bits 4j to 4j+3 as YI, YQ, XI and XQ. Register k of each pilot's four
# (XI, XQ, YI, YQ) therefore takes the emitted bit that register order(k) took in release 1.0.
set order {2 3 0 1 6 7 4 5}
source eco/sign_registers.tcl
set block [ord::get_db_block]
set registers [sign_registers]

# The rewiring is a metal-only change only where each D pin is fed by a net of its own from a
# combinational gate, with the register neither merged nor inverted by synthesis.
set report [open $report_dir/eco_netlist.txt w]
set old_nets [dict create]
foreach bit {0 1 2 3 4 5 6 7} {
  set inst [dict get $registers $bit]
  set d_pin [$inst findITerm D]
  set net [$d_pin getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "eco: [$inst getName] has no signal net on D"
  }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      lappend drivers $name
      set driver_master [[$iterm getInst] getMaster]
    } else {
      lappend loads $name
    }
  }
  if {[llength $drivers] != 1 || [llength [$net getBTerms]] || [$driver_master isSequential]} {
    error "eco: D of [$inst getName] is not driven by one combinational gate: $drivers"
  }
  if {[llength [dict values $old_nets]] && [lsearch -exact [lmap n [dict values $old_nets] {$n getName}] [$net getName]] >= 0} {
    error "eco: two sign registers share the D net [$net getName]"
  }
  dict set old_nets $bit $net
  puts $report [format "%-34s %-18s D <- %-28s driver %s (%s), loads %s" [$inst getName] [[$inst getMaster] getName] \
    [$net getName] [lindex $drivers 0] [$driver_master getName] [join $loads " "]]
}

# TIMING BEFORE
report_sign_paths $registers before
report_backend_stage eco_before

# FILL WHERE THE NETS RUN
# Filler cells inside the bounding box of the touched nets' route guides and pins are taken out for the
# route and put back by the final stage, which checks that the same cells return to the same sites.
set region_x0 ""
foreach net [dict values $old_nets] {
  set guides [$net getGuides]
  if {![llength $guides]} {
    error "eco: [$net getName] has no route guides to find its wires by"
  }
  set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap guide $guides {$guide getBox}]]
  foreach box $boxes {
    if {$region_x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] region_x0 region_y0 region_x1 region_y1
    }
    set region_x0 [expr {min($region_x0, [$box xMin])}]
    set region_y0 [expr {min($region_y0, [$box yMin])}]
    set region_x1 [expr {max($region_x1, [$box xMax])}]
    set region_y1 [expr {max($region_y1, [$box yMax])}]
  }
}
set dbu [$block getDbUnitsPerMicron]
set removed [open $report_dir/eco_fill_removed.txt w]
set fillers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $region_x0 || [$box xMin] >= $region_x1 || [$box yMax] <= $region_y0 || [$box yMin] >= $region_y1} continue
  puts $removed [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  odb::dbInst_destroy $inst
  incr fillers
}
close $removed
puts [format "eco: %d filler cells removed in (%.3f %.3f) to (%.3f %.3f) um" $fillers \
  [expr {double($region_x0) / $dbu}] [expr {double($region_y0) / $dbu}] \
  [expr {double($region_x1) / $dbu}] [expr {double($region_y1) / $dbu}]]

# RECONNECTION
# The incremental global route keeps every other net's guides and routes the touched nets alone.
global_route -start_incremental
foreach bit {0 1 2 3 4 5 6 7} {
  [[dict get $registers $bit] findITerm D] disconnect
}
foreach bit {0 1 2 3 4 5 6 7} {
  set net [dict get $old_nets [lindex $order $bit]]
  [[dict get $registers $bit] findITerm D] connect $net
  puts $report [format "%-34s D <- %s" [[dict get $registers $bit] getName] [$net getName]]
}
close $report
foreach net [dict values $old_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# GUIDE LAYERS
set stream [open $report_dir/eco_guides.txt w]
foreach net [dict values $old_nets] {
  set layers [lsort -unique [lmap guide [$net getGuides] {[$guide getLayer] getName}]]
  puts $stream "[$net getName] [llength [$net getITerms]] pins, guides on $layers"
}
close $stream

# CHECKS
check_placement -verbose
write_db $out_dir/1_reconnect.odb
