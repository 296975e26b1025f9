source flow/load.tcl
source flow/backend_report.tcl
set_thread_count $backend_threads
read_db $out_dir/6_3_eco_placed.odb
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
setup_timing
set_propagated_clock [all_clocks]

# NETS ROUTED AGAIN
# The router can stop on a pin that it finds no access point for (DRT-1231), on a net that the
# ECO did not touch but whose old wires block it. That net's name is kept in the list below, and
# the make recipe starts this script again in a new session: a second detailed_route in the
# session that stopped keeps the first one's violation markers and never clears them (run
# release-route ended so with 132). Each attempt reads the ECO's database and takes the wires of
# every listed net.
set retry_list $report_dir/6_3_eco_route_nets.txt
set listed {}
if {[file exists $retry_list]} {
  set stream [open $retry_list]
  set listed [split [string trim [read $stream]] \n]
  close $stream
}
set block [ord::get_db_block]
foreach name $listed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: no net $name in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco route: [llength $listed] nets listed to route again"

# DETAILED ROUTE
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $report_dir/6_3_eco_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1} message]
set router_log [utl::teeStringEnd]
if {$failed} {
  if {![regexp {Pin (\S+) does not have access point} $router_log -> pin_name]} {
    error "eco route: detailed route stopped: $message"
  }
  # The router prints the database's names, escapes included.
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco route: no instance for $pin_name"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  if {[lsearch -exact $listed [$net getName]] >= 0} {
    error "eco route: no access point at $pin_name, whose net was routed again already"
  }
  set stream [open $retry_list a]
  puts $stream [$net getName]
  close $stream
  puts "eco route: no access point at $pin_name, [$net getName] is listed to route again"
  # Exit status 3 asks the make recipe for another attempt.
  exit 3
}
if {![design_is_routed -verbose]} {
  error "eco route: nets are left unrouted"
}
set stream [open $report_dir/6_3_eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
if {$violations} {
  write_db $out_dir/6_3_eco_failed.odb
  error "eco route: $violations routing violations left, see $report_dir/6_3_eco_route_drc.rpt"
}

# CHECKS AND REPORTS
# Extraction drops the router's patches from the wires in memory, so the database is written
# first. The report reads the extraction back at each corner: extracted in the session alone,
# the corners read no wire parasitics (setup +160 ps and hold -10 ps at FF on run
# release-route's database, against +77 and +8 on its SPEF before the ECO).
check_placement -verbose
write_db $out_dir/6_3_eco.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/6_3_eco.spef
foreach corner {ss tt ff} {
  read_spef -corner $corner $out_dir/6_3_eco.spef
}
report_backend_stage 6_3_eco
