# Chain 3 loses one flop: the scan input after the 400th flop is moved to the net that feeds
# that flop's own scan input, so the chain is one shorter than the stitcher reported.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

proc next_scan_input {net} {
  set frontier [list $net]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

set scan_input [next_scan_input [[$block findBTerm "scan_in\[3\]"] getNet]]
for {set step 1} {$step < 400} {incr step} {
  set scan_input [next_scan_input [[[$scan_input getInst] findITerm QN] getNet]]
  if {$scan_input eq "NULL"} {
    error "chain 3 ends after $step flops"
  }
}
set skipped [$scan_input getInst]
set next [next_scan_input [[$skipped findITerm QN] getNet]]
puts "[[$next getInst] getName] now skips [$skipped getName]"
$next disconnect
$next connect [$scan_input getNet]
write_verilog $::env(DAMAGED_NETLIST)
