source flow/load.tcl
source flow/backend_report.tcl
set_thread_count $backend_threads
read_db $out_dir/6_4_fill.odb
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
setup_timing
set_propagated_clock [all_clocks]

# FINAL DATABASE
# The database and the DEF are written before extraction, which drops the router's patches.
global_connect
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
set physical_cells [lmap inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  expr {[$master isFiller] || [string match TAPCELL* [$master getName]] ? [$master getName] : [continue]}
}]
write_verilog -remove_cells [lsort -unique $physical_cells] $out_dir/6_final.v

# PARASITICS
# The kit has one set of extraction rules, which every corner reads.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/6_final.spef
foreach corner {ss tt ff} {
  read_spef -corner $corner $out_dir/6_final.spef
}

# REPORTS
report_clock_tree 6_final
report_backend_stage 6_final
