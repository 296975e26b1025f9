source flow/load.tcl
set_thread_count $backend_threads
read_db $out_dir/6_final.odb
set view_dir $out_dir/views
file mkdir $view_dir

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $view_dir/ps_framer.lef
