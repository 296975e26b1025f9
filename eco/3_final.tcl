source flow/load.tcl
source flow/backend_report.tcl
set_thread_count $backend_threads
read_db $out_dir/2_route.odb
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
setup_timing
set_propagated_clock [all_clocks]

# FILL AGAIN
# The filler placer fills the sites that the reconnection stage emptied. Each new filler must
# stand where a removed one stood, with the same master and orientation, and takes its name back,
# so that the base layers are release 1.0's.
set stream [open $report_dir/eco_fill_removed.txt]
set removed [dict create]
foreach line [split [string trim [read $stream]] \n] {
  lassign $line name master x y orient
  dict set removed [list $master $x $y $orient] $name
}
close $stream
set fill_prefix ECO_FILLER_
filler_placement -prefix $fill_prefix $fill_cells
set block [ord::get_db_block]
set restored 0
foreach inst [$block getInsts] {
  if {![string match $fill_prefix* [$inst getName]]} continue
  set key [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $removed $key]} {
    error "eco fill: [$inst getName] ($key) stands where no filler was removed"
  }
  $inst rename [dict get $removed $key]
  dict unset removed $key
  incr restored
}
if {[dict size $removed]} {
  error "eco fill: [dict size $removed] removed fillers did not come back, first [lindex [dict keys $removed] 0]"
}
puts "eco fill: $restored filler cells back in their sites"
check_placement -verbose

# FINAL DATABASE
global_connect
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
set physical_cells [lmap inst [$block getInsts] {
  set master [$inst getMaster]
  expr {[$master isFiller] || [string match TAPCELL* [$master getName]] ? [$master getName] : [continue]}
}]
write_verilog -remove_cells [lsort -unique $physical_cells] $out_dir/6_final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/6_final.spef
foreach corner {ss tt ff} {
  read_spef -corner $corner $out_dir/6_final.spef
}

# REPORTS
source eco/sign_registers.tcl
report_sign_paths [sign_registers] after
report_clock_tree 6_final
report_backend_stage 6_final
