# Procedures on the built clock trees, used by the tree stage.

# TREE LEAVES
# Leaves are the tree's buffers that drive registers alone, found by walking down from a clock
# multiplexer's net through tree buffers and, where asked, through clock gates. A net that also
# feeds buffers or clock gates lies a level up, and delaying it would delay all below it.
proc tree_leaves {root through_gates} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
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
        incr registers
      }
    }
    set driver [$net getFirstOutput]
    if {$registers && !$branches && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [list $net {*}[[$driver getInst] getLocation]]
    }
  }
  return $leaves
}

# LEAF BALANCING
# A leaf whose driver sees the clock more than the window ahead of its domain's latest register
# leaf gets a delay buffer in front of it, one a round, and the parasitics are estimated again by
# the command given. (Balancing on the latest arrival at the leaf's registers instead left the
# core tree's skew at global route 30 ps worse in one trial.) A macro's own leaf may be raised too, but never sets the mark,
# since one late macro would drag every register up to it. Returns the buffers inserted.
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
      foreach leaf [tree_leaves [$block findNet $root] 1] {
        lassign $leaf net x y
        set driver [[$net getFirstOutput] getInst]
        set latency [lindex [pin_latency [get_pins [$driver getName]/Y] $clock ss] 1]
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
          insert_buffer -buffer_cell $cts_delay_buffer -load_pins [get_pins [$driver getName]/A] \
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
