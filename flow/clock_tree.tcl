# Procedures on the clock trees, used by the tree stage.

# TREE WALK
# Walks down from a clock multiplexer's net through tree buffers and, where asked, through clock
# gates. Returns one entry a net: the net, its register pins and the number of buffers and gates
# it drives.
proc tree_nets {root through_gates} {
  set entries {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers {}
    set branches 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        incr branches
        if {$through_gates} {
          lappend nets [[$inst findITerm GCLK] getNet]
        }
      } elseif {[string match BUF* $master]} {
        # Dummy loads from the tree builder drive nothing.
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          incr branches
          lappend nets $output
        }
      } else {
        lappend registers $iterm
      }
    }
    lappend entries [list $net $registers $branches]
  }
  return $entries
}

# TREE LEAVES
# Leaves are the tree's buffers that drive registers alone, and where asked the clock gates that
# drive registers alone too (a gate copy with a few registers beside it, which the tree builder
# leaves unbuffered). A net that also feeds buffers or clock gates lies a level up, and delaying
# it would delay all below it.
proc tree_leaves {root through_gates {gate_leaves 0}} {
  set leaves {}
  foreach entry [tree_nets $root $through_gates] {
    lassign $entry net registers branches
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set kind [[[$driver getInst] getMaster] getName]
    if {[llength $registers] && !$branches && ([string match BUF* $kind] || ($gate_leaves && [string match ICG* $kind]))} {
      lappend leaves [list $net {*}[[$driver getInst] getLocation]]
    }
  }
  return $leaves
}

proc iterm_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# CLOCK REGIONS
# The strip is cut into bands, one a macro slice and one at each end, and each band into the
# sides west and east of the spine. Regions are numbered band * 2 + side, side 0 west.
proc clock_regions {} {
  global macro_master clock_regions
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set rows {}
  set xs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set box [$inst getBBox]
    lappend rows [$box yMin]
    lappend xs [$box xMin] [$box xMax]
  }
  set rows [lsort -integer -unique $rows]
  set pitch [expr {[lindex $rows 1] - [lindex $rows 0]}]
  set edges [list [$core yMin] {*}$rows [expr {[lindex $rows end] + $pitch}] [$core yMax]]
  set clock_regions [dict create edges $edges \
    spine [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]]
}

proc region_of {x y} {
  global clock_regions
  set edges [dict get $clock_regions edges]
  lassign [dict get $clock_regions spine] west east
  set band 0
  while {$band < [llength $edges] - 2 && $y >= [lindex $edges [expr {$band + 1}]]} {
    incr band
  }
  expr {$band * 2 + ($x >= ($west + $east) / 2)}
}

proc inst_region {inst} {
  set box [$inst getBBox]
  region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc median {values} {
  lindex [lsort -integer $values] [expr {[llength $values] / 2}]
}

# LEAF LATENCY
# The late latency at a leaf driver's output at SS, on the edges that its sinks act on (the
# latest of them where a leaf drives registers of both edges), or {} where the clock does not
# reach it.
proc leaf_latency {net clock} {
  set output [$net getFirstOutput]
  set driver [$output getInst]
  set edges {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend edges [sink_edge [[[$iterm getInst] getMaster] getName]]
    }
  }
  set latest {}
  foreach edge [lsort -unique $edges] {
    set latency [lindex [pin_latency [get_pins [$driver getName]/[[$output getMTerm] getName]] $clock ss $edge] 1]
    if {![llength $latency]} {
      return {}
    }
    if {![llength $latest] || $latency > $latest} {
      set latest $latency
    }
  }
  return $latest
}

# LEAF BALANCING
# A leaf whose driver (a buffer, or a clock gate that drives registers alone) sees the clock, on
# the edges its sinks act on, more than the window ahead of its domain's latest register leaf
# gets a delay buffer in front of it, one a round, and the parasitics are estimated again by
# the command given. (Balancing on the latest arrival at the leaf's registers instead left the
# core tree's skew at global route 30 ps worse in one trial.) A macro's own leaf may be raised
# too, but never sets the mark, since one late macro would drag every register up to it. Returns
# the buffers inserted.
proc balance_leaves {rounds parasitics name} {
  global cts_delay_buffer cts_leaf_window macro_master
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set inserted 0
    sta::worst_slack_cmd max
    foreach {clock root} {host_clk host_domain_clk core_clk core_domain_clk} {
      set arrivals {}
      foreach leaf [tree_leaves [$block findNet $root] 1 1] {
        lassign $leaf net x y
        set driver [[$net getFirstOutput] getInst]
        set latency [leaf_latency $net $clock]
        if {![llength $latency]} {
          error "$name: $clock does not reach [$driver getName]"
        }
        set macro 0
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} {
            set macro [string equal [[[$iterm getInst] getMaster] getName] $macro_master]
          }
        }
        lappend arrivals [list $driver $latency $x $y $macro]
      }
      set latest 0.0
      foreach entry $arrivals {
        if {![lindex $entry 4]} {
          set latest [expr {max($latest, [lindex $entry 1])}]
        }
      }
      foreach entry $arrivals {
        lassign $entry driver latency x y macro
        if {$latency < $latest - $cts_leaf_window} {
          set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
          insert_buffer -buffer_cell $cts_delay_buffer -load_pins [get_pins [$driver getName]/$input] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name ${name}_$total
          incr total
          incr inserted
        }
      }
    }
    puts "$name: balancing round $round, $inserted delay buffers"
    if {!$inserted} break
    {*}$parasitics
  }
  return $total
}
