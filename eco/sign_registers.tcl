# The pilot sign registers by bit, found by name.
proc sign_registers {} {
  set registers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_pilot_prbs\.signs_q\\\[([0-9]+)\\\]_reg$} [$inst getName] -> bit]} {
      dict set registers $bit $inst
    }
  }
  if {[lsort -integer [dict keys $registers]] ne {0 1 2 3 4 5 6 7}} {
    error "eco: sign registers found for bits [lsort -integer [dict keys $registers]], not 0 to 7"
  }
  return $registers
}

# Setup at SS and hold at every corner at each sign register's D pin.
proc report_sign_paths {registers stage} {
  global report_dir
  set stream [open $report_dir/eco_${stage}_paths.txt w]
  foreach bit {0 1 2 3 4 5 6 7} {
    set pin [get_pins -of_objects [get_cells [[dict get $registers $bit] getName]] -filter "lib_pin_name == D"]
    foreach {corner delay} {ss max ss min tt min ff min} {
      set path [lindex [find_timing_paths -to $pin -corner $corner -path_delay $delay] 0]
      puts $stream [format "%-34s %s %-3s slack_ps %7.1f" [get_full_name $pin] $corner $delay [sta::time_sta_ui [$path slack]]]
    }
  }
  close $stream
}
