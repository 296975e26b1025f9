source flow/load.tcl
set_thread_count $backend_threads
read_db $out_dir/1_reconnect.odb

# NETS ROUTED AGAIN
# As in the flow's ECO route, a pin without an access point (DRT-1231) lists its net, whose wires
# the next attempt takes up, and the make recipe starts this script again in a new session.
set retry_list $report_dir/eco_route_nets.txt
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
set failed [catch {detailed_route -output_drc $report_dir/eco_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1} message]
set router_log [utl::teeStringEnd]
if {$failed} {
  if {![regexp {Pin (\S+) does not have access point} $router_log -> pin_name]} {
    error "eco route: detailed route stopped: $message"
  }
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
  exit 3
}
if {![design_is_routed -verbose]} {
  error "eco route: nets are left unrouted"
}
set stream [open $report_dir/eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
if {$violations} {
  write_db $out_dir/2_route_failed.odb
  error "eco route: $violations routing violations left, see $report_dir/eco_route_drc.rpt"
}

# ANTENNAS
check_antennas -report_file $report_dir/eco_antennas.rpt
write_db $out_dir/2_route.odb
