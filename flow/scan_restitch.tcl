source flow/scan_chain.tcl

# SCAN RESTITCH SETTINGS
set restitch_length_growth_max 0.10      ;# of each chain's scan wire length
set restitch_long_hop 40                 ;# um, a chain gains no hop longer than this
set restitch_band_heights {400 200 100 50 25 10 0} ;# um, tried from the left
set restitch_corner ff

# NEXT SCAN STAGE
# The scan loads reached from a net through buffers alone: {flop inst pin buffers} for a scan
# input, {port bterm pin buffers} for a scan output, where pin is the load on the net itself.
proc scan_successors {net} {
  set found {}
  set frontier [list [list $net "" {}]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier entry]
    lassign $entry net first buffers
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $first $buffers]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set head [expr {$first eq "" ? $iterm : $first}]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $head $buffers]
      } elseif {[regexp {^(BUF|HB)} $master] && [llength $buffers] < 8} {
        lappend frontier [list [[$inst findITerm Y] getNet] $head [concat $buffers [list $inst]]]
      }
    }
  }
  return $found
}

# CHAIN AS STITCHED
# Walks one chain from its scan input port to its scan output port. Returns the flops, the pin
# that leads to the scan output, and the buffers found between flops. A hold buffer on the chain
# means that timing repair has already run, and the restitch would leave it behind.
proc walk_scan_chain {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    error "restitch: scan_in\[$chain\] is not connected"
  }
  set members {}
  set buffers {}
  set seen {}
  set last "scan_in\[$chain\]"
  while 1 {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      error "restitch: chain $chain has [llength $next] scan loads after $last, expected one"
    }
    lassign [lindex $next 0] kind object pin hop_buffers
    foreach buffer $hop_buffers {
      if {[string match hold* [$buffer getName]] || [string match HB* [[$buffer getMaster] getName]]} {
        error "restitch: hold buffer [$buffer getName] on chain $chain after $last; restitch before hold repair"
      }
    }
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        error "restitch: chain $chain ends at [$object getName]"
      }
      return [list $members $pin $buffers]
    }
    if {[dict exists $seen $object]} {
      error "restitch: chain $chain runs through [$object getName] twice"
    }
    dict set seen $object 1
    if {[llength $members]} {
      lappend buffers {*}$hop_buffers
    }
    lappend members $object
    set last [$object getName]
    set net [[$object findITerm QN] getNet]
  }
}

# UNITS OF A CHAIN
# A unit is a flop, or a synchronizer's two stages in their order. Falling-edge units must come
# first, since a falling-edge flop behind a rising-edge one would capture its bit in the same
# cycle and the chain would shift one bit short.
proc chain_units {block chain members} {
  set units {falling {} rising {}}
  set index 0
  while {$index < [llength $members]} {
    set inst [lindex $members $index]
    set unit [list $inst]
    if {[is_first_stage $inst]} {
      set second [lindex $members [incr index]]
      if {$second ne [second_stage $block $inst]} {
        error "restitch: chain $chain does not follow [$inst getName] with its second stage"
      }
      lappend unit $second
    } elseif {[string match *sync_q* [$inst getName]] &&
              [$block findInst [string map {sync_q meta_q} [$inst getName]]] ne "NULL"} {
      error "restitch: chain $chain reaches [$inst getName] without its first stage"
    }
    set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "falling" : "rising"}]
    if {$edge eq "falling" && [llength [dict get $units rising]]} {
      error "restitch: chain $chain has falling-edge [$inst getName] after a rising-edge flop"
    }
    dict lappend units $edge $unit
    incr index
  }
  return $units
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Scan wire length in dbu from the start point through the flops to the end point, and the
# number of hops longer than the given length.
proc chain_length {start members end long} {
  set length 0
  set count 0
  set point $start
  foreach next [concat [lmap inst $members {centre $inst}] [list $end]] {
    set hop [distance $point $next]
    incr length $hop
    if {$hop > $long} {
      incr count
    }
    set point $next
  }
  list $length $count
}

# NEAREST-NEIGHBOUR PATH
# Orders units from the given point on, each to the nearest unit left.
proc nearest_path {units point} {
  set path {}
  while {[llength $units]} {
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $units]} {incr index} {
      set gap [distance $point [centre [lindex $units $index 0 0]]]
      if {$best_distance < 0 || $gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
    }
    lappend path [lindex $units $best]
    set point [centre [lindex $units $best 0 end]]
    set units [lreplace $units $best $best]
  }
  return $path
}

# ORDER OF ONE SEGMENT
# Groups are the units on one clock net. They sweep along the axis in the segment's direction,
# in bands of the given height (dbu, 0 for none), and within a band the latest group goes
# first. Each group is walked from the unit nearest the previous one; the last group is walked
# back from the finish point where one is given, so that the chain still ends beside its scan
# output. Units are {insts net arrival}.
proc order_segment {units start finish axis direction band} {
  set groups {}
  foreach unit $units {
    dict lappend groups [lindex $unit 1] $unit
  }
  set keys {}
  dict for {net members} $groups {
    set sum 0.0
    set arrival 0.0
    foreach unit $members {
      set sum [expr {$sum + [lindex [centre [lindex $unit 0 0]] $axis]}]
      set arrival [expr {$arrival + [lindex $unit 2]}]
    }
    set position [expr {$direction * $sum / [llength $members]}]
    set key [expr {$band > 0 ? floor($position / $band) : $position}]
    lappend keys [list $net $key [expr {$arrival / [llength $members]}]]
  }
  set keys [lsort -real -index 1 [lsort -real -decreasing -index 2 $keys]]

  set order {}
  set point $start
  foreach entry $keys {
    set members [dict get $groups [lindex $entry 0]]
    if {$entry eq [lindex $keys end] && $finish ne ""} {
      set path [lreverse [nearest_path $members $finish]]
    } else {
      set path [nearest_path $members $point]
    }
    lappend order {*}$path
    set point [centre [lindex $path end 0 end]]
  }
  return $order
}

# HOP FIGURES
# Hops within one clock net, and hops whose capturing flop is clocked later than its launching
# flop by more than 2 ps, with the sum of those differences.
proc hop_figures {members arrivals} {
  set within 0
  set later 0
  set later_sum 0.0
  for {set index 1} {$index < [llength $members]} {incr index} {
    set launch [lindex $members $index-1]
    set capture [lindex $members $index]
    if {[[$launch findITerm CLK] getNet] eq [[$capture findITerm CLK] getNet]} {
      incr within
    }
    set difference [expr {[dict get $arrivals $capture] - [dict get $arrivals $launch]}]
    if {$difference > 2.0} {
      incr later
      set later_sum [expr {$later_sum + $difference}]
    }
  }
  list $within $later $later_sum
}

# RESTITCH
# Reorders every chain after the clock tree so that consecutive flops share a leaf clock net and
# the groups of a band run from the latest clock arrival to the earliest, so that a scan hop
# launches no earlier than it captures. Ports, domain, flops and the ordering rules stay. Each
# chain takes the widest band whose order neither grows its scan wire past the limit nor adds a
# long hop, and keeps its order where none does. Only scan inputs and the scan output buffers'
# inputs are reconnected, and buffers left driving nothing are removed. Needs propagated clocks,
# placement parasitics and pin_latency (flow/backend_report.tcl).
proc restitch_scan_chains {} {
  global scan_chain_domains report_dir restitch_length_growth_max restitch_band_heights restitch_corner
  global restitch_long_hop
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::worst_slack_cmd min
  sta::worst_slack_cmd max

  # CHAINS AS STITCHED
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set stitched {}
  set total 0
  for {set chain 0} {$chain < [llength $scan_chain_domains]} {incr chain} {
    dict set stitched $chain [walk_scan_chain $block $chain]
    incr total [llength [lindex [dict get $stitched $chain] 0]]
  }
  if {$total != $scan_flops} {
    error "restitch: the chains hold $total flops, the design has $scan_flops scan flops"
  }

  # CLOCK ARRIVALS
  set arrivals {}
  dict for {chain entry} $stitched {
    set domain [lindex $scan_chain_domains $chain]
    foreach inst [lindex $entry 0] {
      if {[clock_domain $inst] ne $domain} {
        error "restitch: [$inst getName] on $domain chain $chain is clocked from [clock_domain $inst]"
      }
      set latency [pin_latency [sta::find_pin "[$inst getName]/CLK"] ${domain}_clk $restitch_corner \
        [sink_edge [[$inst getMaster] getName]]]
      if {![llength $latency]} {
        error "restitch: ${domain}_clk does not reach [$inst getName]"
      }
      dict set arrivals $inst [lindex $latency 1]
    }
  }

  # NEW ORDER
  set summary [list [format "%-5s %-6s %6s %6s %11s %11s %10s %10s %7s %5s %9s %11s %11s" chain domain flops \
    groups within_old within_new length_old length_new growth band long_hops later_old later_new]]
  set restitched {}
  set dangling {}
  dict for {chain entry} $stitched {
    lassign $entry members tail buffers
    lappend dangling {*}[lmap buffer $buffers {$buffer getName}]
    set head [[[lindex $members 0] findITerm SI] getNet]
    set driver [$head getFirstOutput]
    if {$driver eq "NULL"} {
      set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
      set start [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
      set start [centre [$driver getInst]]
    }
    set end [centre [$tail getInst]]
    set long [expr {round($restitch_long_hop * $dbu)}]
    lassign [chain_length $start $members $end $long] old_length old_long

    set units [chain_units $block $chain $members]
    set best $members
    set best_band none
    foreach height $restitch_band_heights {
      set order {}
      set point $start
      foreach edge {falling rising} finish [list "" $end] {
        set segment [lmap unit [dict get $units $edge] {
          list $unit [[[lindex $unit 0] findITerm CLK] getNet] [dict get $arrivals [lindex $unit 0]]
        }]
        if {![llength $segment]} continue
        set first [centre [lindex $segment 0 0 0]]
        set last [centre [lindex $segment end 0 end]]
        set axis [expr {abs([lindex $last 1] - [lindex $first 1]) >= abs([lindex $last 0] - [lindex $first 0]) ? 1 : 0}]
        set direction [expr {[lindex $last $axis] >= [lindex $first $axis] ? 1 : -1}]
        foreach unit [order_segment $segment $point $finish $axis $direction [expr {round($height * $dbu)}]] {
          lappend order {*}[lindex $unit 0]
        }
        set point [centre [lindex $order end]]
      }
      lassign [chain_length $start $order $end $long] length long_hops
      if {$length <= (1.0 + $restitch_length_growth_max) * $old_length && $long_hops <= $old_long} {
        set best $order
        set best_band $height
        break
      }
    }
    if {[llength $best] != [llength $members] || [lsort $best] ne [lsort $members]} {
      error "restitch: chain $chain lost or gained flops in the new order"
    }
    dict set restitched $chain [list [lindex $scan_chain_domains $chain] $best $head $tail]

    set groups [llength [lsort -unique [lmap inst $members {[$inst findITerm CLK] getNet}]]]
    lassign [hop_figures $members $arrivals] old_within old_later old_sum
    lassign [hop_figures $best $arrivals] new_within new_later new_sum
    lassign [chain_length $start $best $end $long] new_length new_long
    lappend summary [format "%-5d %-6s %6d %6d %11d %11d %10.1f %10.1f %6.1f%% %5s %4d/%4d %5d/%5.0f %5d/%5.0f" \
      $chain [lindex $scan_chain_domains $chain] [llength $members] $groups $old_within $new_within \
      [expr {double($old_length) / $dbu}] [expr {double($new_length) / $dbu}] \
      [expr {100.0 * ($new_length - $old_length) / $old_length}] $best_band $old_long $new_long \
      $old_later $old_sum $new_later $new_sum]
  }

  # REWIRING
  dict for {chain entry} $restitched {
    lassign $entry domain members head tail
    set net [connect_chain $head $members]
    $tail disconnect
    $tail connect $net
  }
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach name $dangling {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getBTerms]] || [llength [$output getITerms]] > 1)} continue
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set found 1
    }
  }

  # CHECK
  dict for {chain entry} $restitched {
    lassign $entry domain members head tail
    lassign [walk_scan_chain $block $chain] found_members found_tail found_buffers
    if {$found_members ne $members || $found_tail ne $tail || [llength $found_buffers]} {
      error "restitch: chain $chain does not read back as stitched"
    }
    chain_units $block $chain $members
  }

  lappend summary "buffers removed from old scan hops: $removed"
  lappend summary "long_hops: hops over $restitch_long_hop um, old/new"
  lappend summary "later: hops whose capture is clocked over 2 ps after launch, count/sum ps at $restitch_corner"
  set stream [open $report_dir/scan_restitch.txt w]
  puts $stream [join $summary \n]
  close $stream
  puts [join $summary \n]
  write_chain_report $report_dir/scan_chains.txt [dict map {chain entry} $restitched {lrange $entry 0 1}]
  estimate_parasitics -placement
}
