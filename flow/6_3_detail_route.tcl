source flow/load.tcl
set_thread_count $backend_threads
read_db $out_dir/6_2_global_route.odb
setup_timing

# DETAILED ROUTE
# The router takes its layers from set_routing_layers in setup_timing, M2 to M7 for signals.
detailed_route -output_drc $report_dir/6_3_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# CHECKS
# ASAP7's technology LEF has no antenna rules, so this check is expected to find nothing.
check_antennas -report_file $report_dir/6_3_antennas.rpt
if {![design_is_routed -verbose]} {
  error "detailed route: nets are left unrouted"
}
set stream [open $report_dir/6_3_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
set stream [open $report_dir/6_3_detail_route_summary.txt w]
puts $stream "router_violations $violations"
close $stream
puts "detailed route: $violations violations"
if {$violations} {
  write_db $out_dir/6_3_detail_route_failed.odb
  error "detailed route: $violations violations left, see $report_dir/6_3_route_drc.rpt"
}

write_db $out_dir/6_3_detail_route.odb
