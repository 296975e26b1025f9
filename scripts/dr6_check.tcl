if {![info exists ::env(OUT_DIR)]} {
  set ::env(OUT_DIR) build/checks
}
source flow/load.tcl
set check_dir [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks"}]
file mkdir $check_dir
set sdc [expr {[info exists ::env(DR6_SDC)] ? $::env(DR6_SDC) : "constraints/flow.sdc"}]

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL dr6_check: no database, set CHECK_ODB to an existing .odb"
  exit 1
}

# FLOW TIMING SESSION
read_db $::env(CHECK_ODB)
read_constraints $sdc
setup_timing
estimate_parasitics -placement
set block [ord::get_db_block]

# GATED REGISTERS
# The first register found below each clock gate, through any tree buffers, stands for all
# the registers of that gate.
proc first_register {gate} {
  set frontier [list [[$gate findITerm GCLK] getNet]]
  set seen {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master] && [[$load getMTerm] getName] eq "CLK"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
  }
  return NULL
}

# SHIFT PATHS
# A scan_clk hold path that leaves the register's output shows that the shift clock passes the
# gate in this session, so the flow's hold repair sees the register in shift.
set problems {}
set gates 0
set report [format "%-48s %-64s %10s" gate register slack_ps]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  set gate [$inst getName]
  set register [first_register $inst]
  if {$register eq "NULL"} {
    lappend problems "$gate clocks no register"
    continue
  }
  set output [sta::find_pin "[$register getName]/QN"]
  if {$output eq "NULL"} {
    set output [sta::find_pin "[$register getName]/Q"]
  }
  set paths [find_timing_paths -path_delay min -scenes ff -from [get_clocks scan_clk] -through $output -group_path_count 1]
  if {![llength $paths]} {
    lappend problems "no scan_clk hold path leaves [$register getName] behind $gate"
    append report \n[format "%-48s %-64s %10s" $gate [$register getName] none]
  } else {
    append report \n[format "%-48s %-64s %10.1f" $gate [$register getName] [get_property [lindex $paths 0] slack]]
  }
}
if {!$gates} {
  lappend problems "the database has no clock gate"
}
set stream [open $check_dir/dr6_check.txt w]
puts $stream "constraints $sdc"
puts $stream $report
close $stream
puts "constraints $sdc"
puts $report
foreach problem $problems {
  puts "FAIL dr6_check: $problem"
}
if {[llength $problems]} {
  exit 1
}
puts "PASS dr6_check: every one of $gates clock gates passes scan_clk to its registers in the flow's session"
