set modes {func shift}
set corners {ss tt ff}
set causes {crossing macro scan port in_domain}
set share_limit 0.08
set check_dir [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks"}]
file mkdir $check_dir

# ALL MODES
# Sign-off times each mode in a session of its own, so this script runs itself once per mode
# and then judges the two tables together.
if {![info exists ::env(CHECK_MODE)]} {
  set failures 0
  set rows {}
  foreach mode $modes {
    set ::env(CHECK_MODE) $mode
    set log $check_dir/hold_buffers_$mode.log
    file delete -force $check_dir/hold_buffers_$mode.tsv
    if {[catch {exec openroad -no_init -no_splash -exit [info script] >& $log}]} {
      puts "FAIL hold_buffers: the $mode session failed, see $log"
      incr failures
    }
    if {[file exists $check_dir/hold_buffers_$mode.tsv]} {
      set stream [open $check_dir/hold_buffers_$mode.tsv]
      foreach line [split [string trim [read $stream]] \n] {
        lassign [split $line \t] row_mode corner key value
        dict set rows $row_mode $corner $key $value
      }
      close $stream
    }
  }
  unset ::env(CHECK_MODE)

  set table [format "%-6s %-6s" mode corner]
  foreach cause $causes {
    append table [format " %10s" $cause]
  }
  append table [format " %10s %10s %8s %8s %12s" total_um2 direct_um2 buffers share hold_wns_ps]
  set problems {}
  foreach mode $modes {
    foreach corner $corners {
      set section [expr {[dict exists $rows $mode $corner] ? [dict get $rows $mode $corner] : {}}]
      set missing {}
      foreach key [concat [lmap cause $causes {string cat area_ $cause}] direct_area direct_count cell_area wns_ps unclassified] {
        if {![dict exists $section $key]} {
          lappend missing $key
        }
      }
      if {[llength $missing]} {
        lappend problems "$mode $corner: report section missing ([join $missing {, }])"
        append table \n[format "%-6s %-6s missing" $mode $corner]
        continue
      }
      set total 0.0
      set count 0
      append table \n[format "%-6s %-6s" $mode $corner]
      foreach cause $causes {
        set total [expr {$total + [dict get $section area_$cause]}]
        incr count [dict get $section count_$cause]
        append table [format " %10.2f" [dict get $section area_$cause]]
      }
      set direct [dict get $section direct_area]
      set share [expr {$total / [dict get $section cell_area]}]
      append table [format " %10.2f %10.2f %8d %7.2f%% %12.1f" $total $direct $count [expr {$share * 100}] [dict get $section wns_ps]]
      if {abs($total - $direct) > 1e-3 || $count != [dict get $section direct_count]} {
        set text [format "%s %s: classified total %.3f um2 in %d buffers, direct sum %.3f um2 in %d" \
          $mode $corner $total $count $direct [dict get $section direct_count]]
        foreach {key label} {direct_sum_only "direct sum only" classifier_only "classifier only"} {
          if {[dict exists $rows $mode notes $key]} {
            append text ", $label: [dict get $rows $mode notes $key]"
          }
        }
        lappend problems $text
      }
      if {[dict get $section unclassified] > 0} {
        lappend problems "$mode $corner: [dict get $section unclassified] hold buffers left unclassified"
      }
      if {$share >= $share_limit} {
        lappend problems [format "%s %s: hold buffers are %.2f%% of standard-cell area, limit %.0f%%" \
          $mode $corner [expr {$share * 100}] [expr {$share_limit * 100}]]
      }
    }
  }
  set stream [open $check_dir/hold_buffers.txt w]
  puts $stream $table
  close $stream
  puts $table
  foreach mode $modes {
    if {[dict exists $rows $mode notes]} {
      dict for {key value} [dict get $rows $mode notes] {
        puts "note $mode: $key $value"
      }
    }
  }
  if {[dict exists $rows func ss direct_count] && [dict get $rows func ss direct_count] == 0} {
    puts "note: the database holds no hold-repair instance, so the share is zero before any hold repair"
  }
  foreach problem $problems {
    puts "FAIL hold_buffers: $problem"
  }
  if {$failures || [llength $problems]} {
    exit 1
  }
  puts "PASS hold_buffers: under [expr {round($share_limit * 100)}]% in both modes at every corner, totals equal the direct sum"
  exit 0
}

# ONE MODE
source scripts/check_session.tcl
set mode $::env(CHECK_MODE)
set block [open_database]
set parasitics [read_mode $block $mode]

# HOLD-REPAIR INSTANCES
# repair_timing names every hold buffer hold<N>, and the classifier takes those. The direct sum
# is found another way: every buffer that a timing tool inserted, off the clock tree, and not
# named by one of the other steps that insert buffers. A hold buffer renamed by hand, or one
# from a step this list does not know, then shows as a difference between the two.
set pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : "hold*"}]
set other_origins {^(input|output|place|wire|load_slew|fanout|rebuffer|split|max_length|max_cap|clone|gate_clone|clk|delaybuf|cts)}

proc is_buffer_master {master} {
  set name [$master getName]
  if {![info exists ::buffer_master($name)]} {
    set cells [get_lib_cells -quiet */$name]
    set ::buffer_master($name) [expr {[llength $cells] && [get_property [lindex $cells 0] is_buffer]}]
  }
  return $::buffer_master($name)
}

proc is_signal {iterm} {
  expr {[$iterm getSigType] ni {POWER GROUND}}
}

proc on_clock_tree {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[is_signal $iterm] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc signal_pin {inst output} {
  foreach iterm [$inst getITerms] {
    if {[is_signal $iterm] && [$iterm isOutputSignal] == $output} {
      return $iterm
    }
  }
  return NULL
}

set classified {}
set direct {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical_only $master]} continue
  set area [area_um2 $master]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  if {[string match $pattern $name]} {
    dict set classified $name $inst
  }
  if {[$inst getSourceType] eq "TIMING" && [is_buffer_master $master] && ![on_clock_tree $inst]
      && ![regexp $other_origins $name]} {
    dict set direct $name $area
  }
}
set direct_area 0.0
dict for {name area} $direct {
  set direct_area [expr {$direct_area + $area}]
}
set classifier_only [lmap name [dict keys $classified] {expr {[dict exists $direct $name] ? [continue] : $name}}]
set direct_only [lmap name [dict keys $direct] {expr {[dict exists $classified $name] ? [continue] : $name}}]

# ENDS OF A BUFFER CHAIN
# An end is {kind object}: a port, or a pin whose kind is scan (an SI pin), macro, register
# or logic.
proc pin_end {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return [list macro $iterm]
  }
  if {[is_register $inst]} {
    return [list [expr {[[$iterm getMTerm] getName] eq "SI" ? "scan" : "register"}] $iterm]
  }
  return [list logic $iterm]
}

proc chain_driver {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![is_buffer_master [$inst getMaster]]} {
      return [pin_end $driver]
    }
    set net [[signal_pin $inst 0] getNet]
  }
  return {}
}

proc chain_receivers {iterm} {
  set ends {}
  set frontier [list [$iterm getNet]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [list port $bterm]
      }
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal] || ![is_signal $load]} continue
      set inst [$load getInst]
      if {[is_buffer_master [$inst getMaster]]} {
        lappend frontier [[signal_pin $inst 1] getNet]
      } else {
        lappend ends [pin_end $load]
      }
    }
  }
  return $ends
}

# Registers, macros and ports reached through logic, for a buffer that no timed path crosses.
proc cone_ends {iterm forward} {
  set ends {}
  set seen {}
  set frontier [list [$iterm getNet]]
  while {[llength $frontier] && [dict size $seen] < 20000} {
    set frontier [lassign $frontier net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq [expr {$forward ? "OUTPUT" : "INPUT"}]} {
        lappend ends [list port $bterm]
      }
    }
    foreach pin [$net getITerms] {
      if {![is_signal $pin] || [$pin isOutputSignal] == $forward} continue
      set end [pin_end $pin]
      if {[lindex $end 0] ne "logic"} {
        lappend ends $end
        continue
      }
      foreach next [[$pin getInst] getITerms] {
        if {[is_signal $next] && [$next isOutputSignal] == $forward} {
          lappend frontier [$next getNet]
        }
      }
    }
  }
  return $ends
}

# CAUSES
# A receiving scan input makes it a scan-chain buffer, then a macro pin at either end, then a
# port. Otherwise the registers at both ends decide: different clock domains make a crossing.
proc cause_of {ends} {
  set kinds [lmap end $ends {lindex $end 0}]
  if {![llength $ends]} {
    return unclassified
  }
  foreach cause {scan macro port} {
    if {$cause in $kinds} {
      return $cause
    }
  }
  if {"logic" in $kinds} {
    return unclassified
  }
  set domains {}
  foreach end $ends {
    set domain [clock_domain [clock_pin [[lindex $end 1] getInst]]]
    if {$domain eq "unknown"} {
      return unclassified
    }
    dict set domains $domain 1
  }
  expr {[dict size $domains] > 1 ? "crossing" : "in_domain"}
}

# STRUCTURE
# Where the chain runs from a register, port or macro pin straight to others, the structure
# decides for every corner. Buffers with logic at an end wait for a timed path.
set structural {}
set ambiguous {}
dict for {name inst} $classified {
  set input [signal_pin $inst 0]
  set output [signal_pin $inst 1]
  if {$input eq "NULL" || $output eq "NULL"} {
    dict set structural $name unclassified
    continue
  }
  set ends [concat [list [chain_driver $input]] [chain_receivers $output]]
  set cause [cause_of [lsearch -all -inline -not -exact $ends {}]]
  if {$cause eq "unclassified"} {
    dict set ambiguous $name $output
  } else {
    dict set structural $name $cause
  }
}

proc path_pin_end {pin} {
  if {[$pin is_top_level_port]} {
    return [list port [get_full_name $pin]]
  }
  return [pin_end [sta::sta_to_db_pin $pin]]
}

# EACH CORNER
set stream [open $check_dir/hold_buffers_$mode.tsv w]
puts $stream "$mode\tnotes\tparasitics\t$parasitics"
if {[llength $classifier_only]} {
  puts $stream "$mode\tnotes\tclassifier_only\t[lrange $classifier_only 0 9]"
}
if {[llength $direct_only]} {
  puts $stream "$mode\tnotes\tdirect_sum_only\t[lrange $direct_only 0 9]"
}
foreach corner $corners {
  set cause_of_buffer $structural
  set by_path 0
  set by_cone 0

  # Worst hold path through each remaining buffer, in rounds, since each endpoint gives one path.
  set pending {}
  set waiting {}
  dict for {name output} $ambiguous {
    set pin [sta::find_pin $name/[[$output getMTerm] getName]]
    if {$pin ne "NULL"} {
      dict set pending $pin $name
    } else {
      dict set waiting $name $output
    }
  }
  for {set round 0} {$round < 16 && [dict size $pending]} {incr round} {
    set paths [find_timing_paths -path_delay min -scenes $corner -through [dict keys $pending] \
      -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
    set found 0
    foreach path_end $paths {
      set points [get_property $path_end points]
      set ends [list [path_pin_end [[lindex $points 0] pin]] [path_pin_end [[lindex $points end] pin]]]
      foreach point $points {
        set pin [$point pin]
        if {[dict exists $pending $pin]} {
          dict set cause_of_buffer [dict get $pending $pin] [cause_of $ends]
          dict unset pending $pin
          incr by_path
          incr found
        }
      }
    }
    if {!$found} break
  }
  dict for {pin name} $pending {
    dict set waiting $name [dict get $ambiguous $name]
  }
  dict for {name output} $waiting {
    set ends [concat [cone_ends [signal_pin [$block findInst $name] 0] 0] [cone_ends $output 1]]
    dict set cause_of_buffer $name [cause_of $ends]
    incr by_cone
  }

  foreach cause [concat $causes unclassified] {
    set cause_area($cause) 0.0
    set cause_count($cause) 0
  }
  dict for {name cause} $cause_of_buffer {
    set cause_area($cause) [expr {$cause_area($cause) + [area_um2 [[dict get $classified $name] getMaster]]}]
    incr cause_count($cause)
  }
  foreach cause $causes {
    puts $stream "$mode\t$corner\tarea_$cause\t$cause_area($cause)"
    puts $stream "$mode\t$corner\tcount_$cause\t$cause_count($cause)"
  }
  puts $stream "$mode\t$corner\tunclassified\t$cause_count(unclassified)"
  puts $stream "$mode\t$corner\tdirect_area\t$direct_area"
  puts $stream "$mode\t$corner\tdirect_count\t[dict size $direct]"
  puts $stream "$mode\t$corner\tcell_area\t$cell_area"
  set worst [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -sort_by_slack]
  if {[llength $worst]} {
    puts $stream "$mode\t$corner\twns_ps\t[get_property [lindex $worst 0] slack]"
  }
  puts "$mode $corner: [dict size $structural] by structure, $by_path by timed path, $by_cone by cone"
}
close $stream
