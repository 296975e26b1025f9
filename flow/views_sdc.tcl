source flow/load.tcl
set_thread_count $backend_threads
read_db $out_dir/6_final.odb
set view_dir $out_dir/views
set mode $::env(VIEW_MODE)
file mkdir $view_dir
foreach corner {ss tt ff} {
  read_spef -corner $corner $out_dir/6_final.spef
}

# MODE CONSTRAINTS
# With the tree built, each port delay is written against its reference register.
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $view_dir/ps_framer_$mode.sdc

# TIMING MODEL CONSTRAINTS
# write_timing_model would add the driving cell's delay on the clock port to every arc, so the
# model is written from a copy without set_driving_cell.
if {$mode eq "func"} {
  set stream [open $view_dir/ps_framer_$mode.sdc]
  set lines [lsearch -all -inline -not -regexp [split [read $stream] \n] {^\s*set_driving_cell}]
  close $stream
  set stream [open $out_dir/timing_model.sdc w]
  puts $stream [join $lines \n]
  close $stream
}
