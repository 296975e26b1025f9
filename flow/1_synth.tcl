yosys -import
source flow/settings.tcl

set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $liberty(ss) {
  lappend liberty_args -liberty $lib
}
set lvt_sequential [lsearch -inline -glob $liberty(ss) *SEQ_LVT_SS*]

# READ
foreach lib [concat $liberty(ss) [list $macro_liberty]] {
  read_liberty -lib $lib
}
read_slang --top ps_framer -G GATHER_WINDOW=$::env(GATHER_WINDOW) --keep-hierarchy \
  --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top ps_framer

# Register outputs keep their wires, so that after flattening each flop is named after its
# register and not after a module port that the register drives.
setattr -set keep 1 {t:$*dff*} {%co1:+[Q]} {w:*} %i

# GENERIC SYNTHESIS BY MODULE
synth -top ps_framer -noabc -run :fine
synth -top ps_framer -noabc -run fine:check
opt -purge
techmap -map $platform_dir/yoSys/cells_latch_L.v
opt_clean -purge
design -save generic

set constraint_file $out_dir/abc.constr
set stream [open $constraint_file w]
puts $stream "set_driving_cell [lindex $synth_buffer 0]"
puts $stream "set_load 3.9"
close $stream

# Mapping is repeated for the whole design, so the same steps serve both passes.
proc map_cells {} {
  global lvt_sequential liberty_args dont_use_args constraint_file synth_clock_period
  dfflibmap -liberty $lvt_sequential {*}$dont_use_args
  opt
  abc -script flow/abc_delay.script {*}$liberty_args {*}$dont_use_args \
    -constr $constraint_file -D $synth_clock_period
  setundef -zero
  opt_clean -purge
}

# CELLS BY UNIT
map_cells
set text [tee -q -s result.string stat -hierarchy {*}$liberty_args -liberty $macro_liberty]
set text [string range $text [string first "=== design hierarchy ===" $text] end]
set text [string range $text 0 [string first "\n\n" $text [string first "| \n" $text]]]
set stream [open $report_dir/synth_units.txt w]
puts $stream [format "%-48s %-18s %8s %10s" instance module cells area_um2]
foreach line [split $text "\n"] {
  if {[regexp {^\s+(\d+)\s+([\d.E+]+)\s+\S+\s+\S+\s+(psf_\w+)\$ps_framer\.(\S+)$} $line -> cells area module instance]} {
    puts $stream [format "%-48s %-18s %8d %10.1f" $instance $module $cells $area]
  }
}
close $stream

# FLAT MAPPING
design -load generic
flatten
splitnets
opt_clean -purge
yosys rename -wire -suffix _reg
map_cells
hilomap -hicell {*}$synth_tie_high -locell {*}$synth_tie_low
insbuf -buf {*}$synth_buffer
# Register outputs that synthesis found constant or equal to another register keep their wires
# (the keep attribute above), and insbuf then drives each from a tie cell or from the other
# register through a buffer that nothing reads. Which tie cell serves which of those wires varies
# from run to run, so the dead buffers, their wires and their tie cells are removed: the netlist
# is then the same in every run (with YOSYS_MAX_THREADS=1 from flow/flow.mk for ABC's order).
lassign $synth_buffer buffer_cell buffer_in buffer_out
setattr -unset keep t:$buffer_cell %co1:+\[$buffer_out\] w:* %i
opt_clean -purge
opt_clean -purge
check -assert -mapped

# SUMMARY
set text [tee -q -s result.string stat {*}$liberty_args -liberty $macro_liberty]
if {![regexp {Chip area for (?:top )?module '.ps_framer': ([\d.]+)} $text -> total_area]} {
  error "synthesis: no area in the statistics"
}
set cells [lindex [tee -q -s result.string select -count t:*_ASAP7_75t_*] 0]
set slvt [lindex [tee -q -s result.string select -count t:*_ASAP7_75t_SL] 0]
set macros [lindex [tee -q -s result.string select -count t:$macro_master] 0]
set stream [open $report_dir/synth_summary.txt w]
puts $stream "standard_cells $cells"
puts $stream "macros $macros"
puts $stream "area_um2 $total_area"
puts $stream [format "slvt_share %.3f" [expr {double($slvt) / $cells}]]
close $stream
if {$slvt > $slvt_share_max * $cells} {
  error "synthesis: $slvt of $cells cells are SLVT, over [expr {$slvt_share_max * 100}]%"
}

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
