source flow/settings.tcl
set out_dir $::env(OUT_DIR)
set view_dir $out_dir/views
set corner $::env(VIEW_CORNER)
set_thread_count $backend_threads
source $platform_dir/liberty_suppressions.tcl

# LIBRARIES
# One corner a session: with several loaded, every model takes the slow clock-to-output.
foreach lib $liberty($corner) {
  read_liberty $lib
}
read_liberty $macro_liberty
read_db $out_dir/6_final.odb
read_spef $view_dir/ps_framer_$corner.spef
read_sdc $out_dir/timing_model.sdc

# TIMING MODEL
write_timing_model -library_name ps_framer_$corner -cell_name ps_framer $view_dir/ps_framer_$corner.lib

# CLOCK PIN SLEW
set worst 0.0
set worst_pin ""
foreach pin [concat [get_pins */CLK] [get_pins */wclk] [get_pins */rclk]] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
set stream [open $out_dir/reports/clock_slew_$corner.txt w]
puts $stream [format "corner %s  clock_pin_slew_ps %.1f  at %s" $corner $worst $worst_pin]
close $stream
