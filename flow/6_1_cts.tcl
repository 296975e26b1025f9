source flow/load.tcl
source flow/backend_report.tcl
set_thread_count $backend_threads
read_db $out_dir/5_2_detail_place.odb
set constraint_file constraints/flow.sdc
read_constraints $constraint_file
setup_timing

set block [ord::get_db_block]

# CLOCK WIRES
# Clock nets route on M4 and above, where the resistance is well under the platform's clock
# estimate of 51 ohm/um, so the tree is sized with M5's values.
set_wire_rc -clock -layer $cts_wire_layer

# CLOCK PATH CELLS
# The wrappers instantiate RVT clock multiplexers and gates. Their SLVT twins take the same
# pins and save some tens of picoseconds of insertion in each tree.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $clock_cell_swaps $master] && [regexp {clock_mux\.u_mux$|\.u_icg$} [$inst getName]]} {
    if {![$inst swapMaster [[ord::get_db] findMaster [dict get $clock_cell_swaps $master]]]} {
      error "cts: cannot swap [$inst getName] to [dict get $clock_cell_swaps $master]"
    }
    incr swapped
  }
}
puts "cts: $swapped clock path cells swapped"

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, clocked well apart from the launch and
# capture registers beside them. Their clock pins come off here and go onto the register tree's
# leaves once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    lappend macro_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# TREE
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -apply_ndr none -repair_clock_nets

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

# MACROS ONTO THE TREE
# Each macro clock pin gets a strong tree buffer of its own beside the pin, a sibling of the
# nearest ungated leaf on that leaf's parent net. The pin's 25 fF must sit at the end of a short
# wire: hanging the pins on a leaf loaded one leaf with four macros and their wires across the
# spine, 100 ps late, and a buffer at the far end of the wire came 75 ps late.
set dbu [$block getDbUnitsPerMicron]
set leaves {}
set attached {}
foreach entry $macro_pins {
  lassign $entry iterm root
  if {![dict exists $leaves $root]} {
    dict set leaves $root [tree_leaves [$block findNet $root] 0]
    if {![llength [dict get $leaves $root]]} {
      error "cts: no leaf buffer under $root"
    }
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $root] {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  $iterm connect $parent
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  insert_buffer -buffer_cell $cts_macro_buffer -load_pins [get_pins $pin_name] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clkmacro
  lappend attached [format "%-56s %-18s %-36s %6.1f um" $pin_name $root [$parent getName] [expr {double($best_distance) / $dbu}]]
}
set stream [open $report_dir/macro_clock_pins.txt w]
puts $stream [join $attached \n]
close $stream

# STRAY SINKS
# The tree builder hangs a few registers straight on a net a level or two above the leaves, where
# the clock comes 60 ps early. Each such group gets a leaf buffer of its own, which the balancing
# below then treats like any other leaf.
set strays 0
foreach root {host_domain_clk core_domain_clk} {
  set nets [list [$block findNet $root]]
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
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          incr branches
          lappend nets $output
        }
      } else {
        lappend registers [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {$branches && [llength $registers]} {
      insert_buffer -buffer_cell [lindex $cts_buffers 0] -load_pins $registers -buffer_name clkstray
      incr strays [llength $registers]
    }
  }
}
puts "cts: $strays registers moved off upper tree nets"

# LATE MACROS
# A macro buffer whose input wire runs far across the spine comes later than every register
# leaf. Its input moves one level up the tree, to the net that drives its parent's driver.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set lifted 0
foreach {clock root} {host_clk host_domain_clk core_clk core_domain_clk} {
  set latest 0.0
  set macro_leaves {}
  foreach leaf [tree_leaves [$block findNet $root] 1] {
    set net [lindex $leaf 0]
    set driver [[$net getFirstOutput] getInst]
    set latency [lindex [pin_latency [get_pins [$driver getName]/Y] $clock ss] 1]
    if {[string match clkmacro* [$driver getName]]} {
      lappend macro_leaves [list $driver $latency]
    } else {
      set latest [expr {max($latest, $latency)}]
    }
  }
  foreach entry $macro_leaves {
    lassign $entry driver latency
    if {$latency <= $latest} continue
    set input [$driver findITerm A]
    set parent_driver [[[$input getNet] getFirstOutput] getInst]
    if {![string match BUF* [[$parent_driver getMaster] getName]]} continue
    set grandparent [[$parent_driver findITerm A] getNet]
    $input disconnect
    $input connect $grandparent
    incr lifted
  }
}
puts "cts: $lifted macro buffers moved up a level"

# LEAF BALANCING
# The tree builder serves the gated registers that lie beside their clock gate up to 60 ps
# ahead of those at the ends of the strip. A leaf that comes more than the window ahead of its
# domain's latest register leaf gets a delay buffer in front of its driver, one a round. A macro's
# own leaf may be raised too, but never sets the mark, since one late macro would drag every
# register up to it.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delay_buffers 0
for {set round 0} {$round < $cts_balance_rounds} {incr round} {
  set inserted 0
  sta::worst_slack_cmd max
  foreach {clock root} {host_clk host_domain_clk core_clk core_domain_clk} {
    set arrivals {}
    foreach leaf [tree_leaves [$block findNet $root] 1] {
      lassign $leaf net x y
      set driver [[$net getFirstOutput] getInst]
      set latency [pin_latency [get_pins [$driver getName]/Y] $clock ss]
      if {![llength $latency]} {
        error "cts: $clock does not reach [$driver getName]"
      }
      set macro 0
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          set macro [string equal [[[$iterm getInst] getMaster] getName] $macro_master]
        }
      }
      lappend arrivals [list $driver [lindex $latency 1] $x $y $macro]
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
        set input [get_pins [$driver getName]/A]
        insert_buffer -buffer_cell $cts_delay_buffer -load_pins $input \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clkdelay_$delay_buffers
        incr delay_buffers
        incr inserted
      }
    }
  }
  puts "cts: balancing round $round, $inserted delay buffers"
  if {!$inserted} break
  estimate_parasitics -placement
}

# TREE MATCHING
# In shift mode scan_clk reaches every register through both trees, so paths between the
# domains see the difference of their insertions. The earlier tree gets buffers at its root until
# the mean leaf latencies lie within the window.
proc mean_leaf_latency {clock root} {
  set latencies [lmap leaf [tree_leaves [[ord::get_db_block] findNet $root] 1] {
    set driver [[[lindex $leaf 0] getFirstOutput] getInst]
    lindex [pin_latency [get_pins [$driver getName]/Y] $clock ss] 1
  }]
  expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}
}
for {set step 0} {$step < $cts_match_buffers} {incr step} {
  sta::worst_slack_cmd max
  set host_mean [mean_leaf_latency host_clk host_domain_clk]
  set core_mean [mean_leaf_latency core_clk core_domain_clk]
  puts [format "cts: mean leaf latency host %.1f ps, core %.1f ps" $host_mean $core_mean]
  if {abs($host_mean - $core_mean) < $cts_match_window} break
  set root [expr {$host_mean < $core_mean ? "host_domain_clk" : "core_domain_clk"}]
  set net [$block findNet $root]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  insert_buffer -buffer_cell $cts_root_buffer -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clkmatch
  estimate_parasitics -placement
}

# LEGALIZATION
detailed_placement
check_placement -verbose

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_constraints $constraint_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree 6_1_cts_before_repair

# TIMING REPAIR
# Setup is repaired before the delay cells are freed, so that they serve hold alone.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
unset_dont_use $hold_cells
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# CHECKS AND REPORTS
check_constraints
estimate_parasitics -placement
report_clock_tree 6_1_cts
report_backend_stage 6_1_cts

write_db $out_dir/6_1_cts.odb
