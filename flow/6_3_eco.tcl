source flow/load.tcl
source flow/backend_report.tcl
set_thread_count $backend_threads
read_db $out_dir/6_3_detail_route.odb
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
setup_timing
set_propagated_clock [all_clocks]

# SETTINGS
# Margins in percent and ps for the repairs on extracted parasitics, smaller than at global
# route since the figures are the real ones. They stand here, not in flow/settings.tcl, so that
# changing them redoes this stage alone.
set eco_slew_margin 5
set eco_cap_margin 5
set eco_hold_margin 5
# The repairs judge a net on its extracted parasitics, but buffer it along a Steiner tree with
# the estimated wire RC. Where the router detoured, that estimate is far too light: on run
# release-a, net5654 (11 loads across the macro spine) read 370 ps of slew extracted and 121 ps
# estimated (35.6 fF against about 15), so repair_design left it as it was. With the signal wire
# RC scaled by this factor for the stage, the same net reads about 380 ps estimated and is
# buffered. Only nets that miss a limit on their extraction are rebuilt, so the factor changes
# nothing else; new nets are then timed with the scaled estimate until they are routed.
set eco_wire_rc_scale 3.0

# EXTRACTED PARASITICS
# The repairs judge the routed database on its extracted parasitics; new and changed nets get
# estimates until they are routed.
foreach corner {ss tt ff} {
  read_spef -corner $corner $out_dir/6_3_detail_route.spef
}
report_backend_stage 6_3_eco_before

# ESTIMATED WIRE RC, SCALED
set stream [open $platform_dir/setRC.tcl]
set text [read $stream]
close $stream
if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text -> wire_r wire_c]} {
  error "eco: no signal wire RC in $platform_dir/setRC.tcl"
}
set_wire_rc -signal -resistance [expr {$wire_r * $eco_wire_rc_scale}] -capacitance [expr {$wire_c * $eco_wire_rc_scale}]

# PLACEMENT AS ROUTED
# Every cell is locked, so that legalization moves only the cells that the repairs add or resize.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# HOLD BUDGET
# Hold buffers may take 8% of the standard-cell area. Hold repair gets what is left of that as a
# share of the cell count in the largest delay cell, and the stage stops if the share passes the
# limit all the same.
proc hold_area {} {
  set total 0.0
  set hold 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set total [expr {$total + $area}]
    incr count
    if {[string match hold* [$inst getName]]} {
      set hold [expr {$hold + $area}]
    }
  }
  list $hold $total $count
}
lassign [hold_area] hold_before cell_area cell_count
set largest [[ord::get_db] findMaster [lindex $hold_cells end]]
set room [expr {max(0.0, $hold_area_share_max * $cell_area - $hold_before) / ([$largest getWidth] * [$largest getHeight])}]
set buffer_percent [expr {100.0 * $room / $cell_count}]
puts [format "eco: hold buffers %.2f%% of cell area, room for %d delay cells" \
  [expr {100 * $hold_before / $cell_area}] [expr {int($room)}]]

# REPAIRS
# Slew and capacitance first, then hold, then setup, and slew and capacitance again, since the
# hold buffers drive wires of their own. No step follows the last electrical repair.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
unset_dont_use $hold_cells
repair_timing -hold -setup_margin $setup_margin -hold_margin $eco_hold_margin -max_buffer_percent $buffer_percent
set_dont_use $hold_cells
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
lassign [hold_area] hold_after cell_area
set share_after [expr {$hold_after / $cell_area}]
puts [format "eco: hold buffers %.2f%% of cell area after repair" [expr {100 * $share_after}]]
# The share must stay under the budget, as in the hold-buffer report: 8.00% is over.
if {$share_after >= $hold_area_share_max} {
  error [format "eco: hold buffers take %.2f%% of cell area, over the %.0f%% budget" \
    [expr {100 * $share_after}] [expr {100 * $hold_area_share_max}]]
}

# LEGALIZATION
# Cells that the repairs resized are unlocked too, since a wider cell may no longer fit.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# WIRES OF CHANGED NETS
# A net that lost or gained a pin, or whose cell moved, is routed again from scratch.
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [lindex [dict get $before $name] 1] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts [format "eco: %d cells added or resized, %d nets to route again" [llength $changed] [dict size $nets]]
global_route -end_incremental -congestion_report_file $report_dir/6_3_eco_congestion.rpt

# CHECKS
# Detailed routing follows in a session of its own (flow/6_3_eco_route.tcl), which reads the
# guides of this incremental global route from the database.
check_placement -verbose
write_db $out_dir/6_3_eco_placed.odb
