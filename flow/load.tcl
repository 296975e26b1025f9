source flow/settings.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl

# LIBRARIES
define_corners ss tt ff
foreach corner {ss tt ff} {
  foreach lib $liberty($corner) {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $macro_liberty
}

proc read_physical_libraries {} {
  global tech_lef cell_lefs macro_lef
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
}

# A constraint that matches nothing is only a warning in OpenSTA; here it stops the flow.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set text [utl::teeStringEnd]
  if {[regexp -line {^.*(WARNING|ERROR).*$} $text line]} {
    error "constraints: $line"
  }
}

proc setup_timing {} {
  global platform_dir dont_use_cells signal_layers clock_layers max_fanout
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
  # A fanout bound for the flow alone, so that repair_design builds trees for scan_en and the
  # resets instead of chains of slew buffers.
  set_max_fanout $max_fanout [current_design]
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# Unconstrained endpoints, unclocked registers and loops stop the flow.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -no_output_delay
  set text [string trim [utl::teeStringEnd]]
  if {$text ne ""} {
    error "check_setup is not clean"
  }
}

# Setup slack at the slow corner by clock, with area, utilization and the SLVT share.
proc report_stage {stage} {
  global report_dir wns_target
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set stream [open $report_dir/${stage}_summary.txt w]
  foreach clock {core_clk host_clk scan_clk} {
    set worst [find_timing_paths -path_group $clock -corner ss -sort_by_slack -group_path_count 1]
    set wns [expr {[llength $worst] ? [[lindex $worst 0] slack] : 0.0}]
    set tns 0.0
    foreach end [find_timing_paths -path_group $clock -corner ss -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
      set tns [expr {$tns + [$end slack]}]
    }
    set line [format "%-12s wns_ps %8.1f  tns_ps %10.1f" $clock [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
    if {[dict exists $wns_target $clock]} {
      set target [dict get $wns_target $clock]
      append line [format "  target %d %s" $target [expr {[sta::time_sta_ui $wns] >= $target ? "met" : "missed"}]]
    }
    puts $stream $line
  }
  set cells 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match TAPCELL* [$master getName]]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts $stream [format "cells %d  cell_area_um2 %.1f  macro_area_um2 %.1f" $cells $cell_area $macro_area]
  puts $stream [format "core_um %.3f x %.3f  utilization %.3f  slvt_share %.3f" \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
    [expr {($cell_area + $macro_area) / $core_area}] [expr {double($slvt) / $cells}]]
  close $stream
  report_checks -corner ss -group_path_count 3 -format full_clock_expanded > $report_dir/${stage}_paths.rpt
  set stream [open $report_dir/${stage}_summary.txt]
  puts [read $stream]
  close $stream
}
