source flow/load.tcl
source flow/backend_report.tcl
source flow/clock_tree.tcl
set_thread_count $backend_threads
read_db $out_dir/5_2_detail_place.odb
set constraint_file constraints/flow.sdc
read_constraints $constraint_file
setup_timing

set block [ord::get_db_block]

# CLOCK WIRES
# The tree is sized with the resistance and capacitance per micron that the first routed run's
# extracted trunk and branch nets showed (M4 to M7 with their vias: 26 ohm/um). M5's own 19 ohm/um
# let the tree plan wires that came out over 100 ps late once routed.
set_wire_rc -clock -resistance [dict get $cts_wire_rc resistance] -capacitance [dict get $cts_wire_rc capacitance]

# CLOCK PATH CELLS
# The wrappers instantiate RVT clock multiplexers and gates. Their SLVT twins take the same
# pins and save some tens of picoseconds of insertion in each tree. Each gate becomes the x5
# size, since it drives the wire to its own tree's first buffer (ICGx2 took 45 ps there).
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

# CLOCK ENTRY
# Each clock multiplexer moves to the core edge beside its clock port. The port's own net is then
# a few microns long, so the outside driver sees no long wire, and the tree starts from a strong
# root buffer there instead.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach {port mux} {core_clk u_core_clock_mux.u_mux host_clk u_host_clock_mux.u_mux} {
  set inst [$block findInst $mux]
  set box [[$block findBTerm $port] getBBox]
  set width [[$inst getMaster] getWidth]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] > [$core xMax]} {
    set x [expr {[$core xMax] - $width - round($clock_entry_offset * $dbu)}]
  } else {
    set x [expr {[$core xMin] + round($clock_entry_offset * $dbu)}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "cts: %s at (%.2f, %.2f) beside %s" $mux [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $port]
}

# CLOCK GATES
# The placer leaves each clock gate where its enable logic pulls it, often across the macro spine
# from the registers it clocks, so that the gated tree starts with a long wire over the macros.
# Each gate moves to the median of its registers, and its tree grows from there.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    error "cts: clock gate [$inst getName] drives nothing"
  }
  set middle [expr {[llength $xs] / 2}]
  $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

# The tree builder moves clock gates and multiplexers to its branch points, which here lie in
# the macro spine, and legalization then pushes them to its edges, away from their registers.
# They are held where they are while the tree is built.
set clock_cells {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] || [regexp {clock_mux\.u_mux$} [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend clock_cells $inst
  }
}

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
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}

# ROOT BUFFERS
# The tree builder leaves each multiplexer driving the long wire from the core edge to its first
# buffer (20 fF and a 116 ps edge in the first trial). A root buffer beside the multiplexer
# drives that wire instead.
foreach mux {u_core_clock_mux.u_mux u_host_clock_mux.u_mux} {
  set inst [$block findInst $mux]
  set net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $cts_root_buffer -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clkroot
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
  # The buffer stands a few microns off the macro edge: at the row's end beside the spine its
  # supply rail is fed from one side only, and there the two buffers of a macro were the worst
  # supply drop of the block.
  set macro_box [[$iterm getInst] getBBox]
  set offset [expr {round($cts_macro_buffer_offset * $dbu)}]
  set x [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? $x - $offset : $x + $offset}]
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

# SPREAD LEAVES
# On some gated nets the tree builder matches registers to leaves that lie up to 100 um away
# (the gather's staging registers had a 230 ps clock edge after global routing). Such a leaf's
# registers are cut into groups of at most the cluster span, by halving the longer side at the
# median, and each group but the one nearest the leaf gets a buffer of its own at its centre,
# driven by the leaf. Those registers come one buffer later, which the balancing below evens
# out. (Buffers hung on the leaf's parent instead kept the depth but loaded the parent with
# wires just as long.)
proc span_of {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc split_points {points limit} {
  lassign [span_of $points] dx dy
  if {[llength $points] < 2 || $dx + $dy <= $limit} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_points [lrange $sorted $half end] $limit]
}
set spread_limit [expr {round($cts_leaf_spread * $dbu)}]
set cluster_limit [expr {round($cts_leaf_cluster * $dbu)}]
set split_buffers 0
foreach root {host_domain_clk core_domain_clk} {
  foreach leaf [tree_leaves [$block findNet $root] 1] {
    lassign $leaf net leaf_x leaf_y
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $macro_master} continue
      lassign [$inst getLocation] x y
      lappend points [list $iterm $x $y]
    }
    if {[llength $points] < 2} continue
    lassign [span_of $points] dx dy
    if {$dx + $dy <= $spread_limit} continue
    set groups [split_points $points $cluster_limit]
    set nearest ""
    set nearest_distance 0
    foreach group $groups {
      set cx [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
      set distance [expr {abs($cx - $leaf_x) + abs($cy - $leaf_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $group
        set nearest_distance $distance
      }
    }
    foreach group $groups {
      if {$group eq $nearest} continue
      set pins {}
      foreach point $group {
        set iterm [lindex $point 0]
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      set cx [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
      insert_buffer -buffer_cell [lindex $cts_buffers 0] -load_pins $pins \
        -location [list [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]] -buffer_name clksplit
      incr split_buffers
    }
  }
}
puts "cts: $split_buffers buffers split off spread leaves"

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
# ahead of those at the ends of the strip (flow/clock_tree.tcl).
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_leaves $cts_balance_rounds {estimate_parasitics -placement} clkdelay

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
