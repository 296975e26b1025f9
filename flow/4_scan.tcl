source flow/load.tcl
read_db $out_dir/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# OpenROAD's scan_replace crashes on ASAP7, so each flop is swapped here: a new scan flop of the
# same drive takes over CLK, D and QN, SE joins scan_en, and SI loops back to the flop's own QN
# until placement stitches the chains.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQN|DFFLQN)(x\d+)(_ASAP7_75t_\w+)$} $master_name -> flop drive suffix]} {
    if {[string match DFF* $master_name]} {
      lappend kept "[$inst getName] $master_name"
    }
    continue
  }
  set scan_master [$db findMaster [dict get $scan_flop_map $flop]$drive$suffix]
  if {$scan_master eq "NULL"} {
    error "scan: no scan flop for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
global_connect

# Only the reset synchronizers' flops may stay out of the chains.
foreach entry $kept {
  lassign $entry name master_name
  if {![string match $scan_exempt_master $master_name] || ![string match *_reset_sync.* $name]} {
    error "scan: $name ($master_name) has no scan equivalent"
  }
}
set stream [open $report_dir/scan_replace.txt w]
puts $stream "scan flops $swapped"
puts $stream "flops left out [llength $kept]"
foreach entry $kept {
  puts $stream "  $entry"
}
close $stream
puts "scan: $swapped flops replaced, [llength $kept] left out"

write_db $out_dir/4_scan.odb
