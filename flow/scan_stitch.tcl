set block [ord::get_db_block]

# The domain of a flop is the clock multiplexer that its clock pin traces back to.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    if {[regexp {u_(host|core)_clock_mux\.} [$source getName] -> domain]} {
      return $domain
    }
    set input [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [$source findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "scan: cannot trace the clock of [$inst getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# FLOPS BY DOMAIN
# A synchronizer's second stage follows its first, so the first stage feeds nothing else.
set first_stages {host {} core {}}
set second_stages {}
foreach inst [$block getInsts] {
  if {[string match *meta_q* [$inst getName]]} {
    dict lappend first_stages [clock_domain $inst] $inst
    lappend second_stages [string map {meta_q sync_q} [$inst getName]]
  }
}
set flops {host {} core {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[string match *meta_q* [$inst getName]] || [$inst getName] in $second_stages} continue
  dict lappend flops [clock_domain $inst] $inst
}

set chain_counts [list host [llength [lsearch -all $scan_chain_domains host]] \
  core [llength [lsearch -all $scan_chain_domains core]]]
if {[lsearch -not $scan_chain_domains host] < [llength [lsearch -all $scan_chain_domains host]]} {
  error "scan: host chains must come first in scan_chain_domains"
}

# CHAINS
# Each chain takes its share of the domain's negative-edge flops from south to north along the
# spine, then runs back south through its own band of positive-edge flops, so that it starts
# and ends near the scan ports on the south edge.
set chains {}
set chain 0
foreach domain {host core} {
  set count [dict get $chain_counts $domain]
  set negative {}
  set positive {}
  foreach inst [dict get $flops $domain] {
    lassign [centre $inst] x y
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend negative [list $inst $x $y]
    } else {
      lappend positive [list $inst $x $y]
    }
  }
  foreach inst [dict get $first_stages $domain] {
    lassign [centre $inst] x y
    lappend positive [list $inst $x $y]
  }
  set negative [lsort -integer -index 2 $negative]
  set positive [lsort -integer -index 1 $positive]
  set band_size [expr {int(ceil(double([llength $positive]) / $count))}]
  for {set index 0} {$index < $count} {incr index} {
    set members {}
    for {set position $index} {$position < [llength $negative]} {incr position $count} {
      lappend members [lindex $negative $position 0]
    }
    set band [lrange $positive [expr {$index * $band_size}] [expr {($index + 1) * $band_size - 1}]]
    foreach entry [lsort -integer -decreasing -index 2 $band] {
      set inst [lindex $entry 0]
      lappend members $inst
      if {[string match *meta_q* [$inst getName]]} {
        set second [$block findInst [string map {meta_q sync_q} [$inst getName]]]
        if {$second eq "NULL"} {
          error "scan: no second stage for [$inst getName]"
        }
        lappend members $second
      }
    }
    dict set chains $chain [list $domain $members]
    incr chain
  }
}

# STITCHING
set stream [open $report_dir/scan_chains.txt w]
puts $stream [format "%-6s %-6s %8s  %s" chain domain flops "first / last"]
dict for {chain entry} $chains {
  lassign $entry domain members
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $members {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # The scan output was tied low in the netlist; the tie cell goes when nothing else uses it.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads [lmap iterm [$old getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {![llength $loads]} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  puts $stream [format "%-6d %-6s %8d  %s / %s" $chain $domain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $stream
