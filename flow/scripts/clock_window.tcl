# Clock window balance

# Move whole local trees so that each clock's register arrivals fit the narrowest window, in steps of a BUFx2. Measure as scripts/check_physical.tcl does (placement parasitics, no derates) and legalize the new buffers first, because the balance by means left 47.9 ps on run full_08_clean_pass.
set ::cw_delay_master BUFx2_ASAP7_75t_L
set ::cw_delay_count 0

# Find the registers below a net
proc cw_registers_below {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[string match *DF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks "[$inst getName]/CLK"
      }
    }
  }
  return $sinks
}

proc cw_slow_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ \S+ \^ \(clock prop\)} [$path tag]]} {
      set arrival [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $arrival
}

# Find the local trees
proc cw_local_trees {} {
  set trees {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(h?clk)_tap_\d+_\d+$} [$inst getName] -> clock]} {
      lappend trees [list $clock $inst A [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      set clock [expr {[string match *u_hold_gate* [$inst getName]] ? "hclk" : "clk"}]
      lappend trees [list $clock $inst CLK [[$inst findITerm GCLK] getNet]]
    }
  }
  return $trees
}

# Measure each tree at SS
proc cw_measure {trees} {
  detailed_placement
  estimate_parasitics -placement
  sta::find_timing -full_update
  array unset ::cw_all
  array unset ::cw_arrival
  array unset ::cw_clock_of
  set result {}
  foreach tree $trees {
    lassign $tree clock inst pin net
    set values {}
    foreach sink [cw_registers_below $net] {
      set arrival [cw_slow_arrival $sink]
      if {$arrival ne ""} {
        lappend values $arrival
        lappend ::cw_all($clock) $arrival
        set ::cw_arrival($sink) $arrival
        set ::cw_clock_of($sink) $clock
      }
    }
    if {[llength $values]} {
      lappend result [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
    } else {
      lappend result ""
    }
  }
  return $result
}

proc cw_report {label} {
  foreach clock {clk hclk} {
    if {![info exists ::cw_all($clock)]} {
      utl::error FLW 72 "Clock window: no register arrival found for $clock."
    }
    set values [lsort -real $::cw_all($clock)]
    set count [llength $values]
    set ::cw_low($clock) [lindex $values 0]
    set ::cw_high($clock) [lindex $values end]
    set ::cw_median($clock) [lindex $values [expr {$count / 2}]]
    puts [format "Clock window: %s, %s: %d registers, arrival %.1f to %.1f ps at SS, skew %.1f ps, median %.1f ps" \
      $label $clock $count $::cw_low($clock) $::cw_high($clock) [expr {$::cw_high($clock) - $::cw_low($clock)}] $::cw_median($clock)]
  }
}

# Find the delay chain ahead of a head pin
proc cw_delay_chain {inst pin} {
  set chain {}
  set iterm [$inst findITerm $pin]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      break
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![regexp {^clock_(window_)?delay_\d+$} [$driver getName]]} {
      break
    }
    lappend chain $driver
    set iterm [$driver findITerm A]
  }
  return $chain
}

# Remove a delay buffer
proc cw_remove_delay {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc cw_add_delay {inst pin} {
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $::cw_delay_master -load_pins [list "[$inst getName]/$pin"] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name "clock_window_delay_$::cw_delay_count" -net_name "clock_window_delay_net_$::cw_delay_count"
  incr ::cw_delay_count
}

# List a tree's moves and their shifts
proc cw_shifts {removals step_add} {
  set shifts {}
  set delta 0.0
  set move 0
  foreach removal $removals {
    incr move -1
    set delta [expr {$delta - $removal}]
    set shifts [linsert $shifts 0 [list $move $delta]]
  }
  for {set move 0} {$move <= 8} {incr move} {
    lappend shifts [list $move [expr {$move * $step_add}]]
  }
  return $shifts
}

# Choose one clock's moves
# Each buffer added or removed costs 0.05 ps of window, so that shifting every tree by one buffer is not taken for a gain of a picosecond or two.
proc cw_window_moves {entries step_add} {
  set candidates {}
  foreach entry $entries {
    lassign $entry earliest latest removals
    foreach shift [cw_shifts $removals $step_add] {
      lappend candidates [expr {$latest + [lindex $shift 1]}]
    }
  }
  set best ""
  foreach top [lsort -real -unique $candidates] {
    set moves {}
    set low ""
    set changes 0
    set feasible 1
    foreach entry $entries {
      lassign $entry earliest latest removals
      set chosen ""
      foreach shift [lreverse [cw_shifts $removals $step_add]] {
        if {$latest + [lindex $shift 1] <= $top + 0.01} {
          set chosen $shift
          break
        }
      }
      if {$chosen eq ""} {
        set feasible 0
        break
      }
      lassign $chosen move delta
      if {$low eq "" || $earliest + $delta < $low} {
        set low [expr {$earliest + $delta}]
      }
      lappend moves $move
      incr changes [expr {abs($move)}]
    }
    if {!$feasible} {
      continue
    }
    set window [expr {$top - $low}]
    set score [expr {$window + 0.05 * $changes}]
    if {$best eq "" || $score < [lindex $best 3]} {
      set best [list $window $changes $moves $score]
    }
  }
  return $best
}

proc cw_balance {} {
  # Drop the derates until the constraints are read again
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set_propagated_clock [all_clocks]
  set trees [cw_local_trees]
  set arrivals [cw_measure $trees]
  cw_report "before"

  # Move whole trees, then measure the step
  set step(add) 18.0
  set step(remove) 26.0
  for {set round 1} {$round <= 3} {incr round} {
    array unset move_of
    foreach clock {clk hclk} {
      set entries {}
      set indices {}
      set index 0
      foreach tree $trees figures $arrivals {
        lassign $tree tree_clock inst pin net
        if {$tree_clock eq $clock && $figures ne ""} {
          set removals {}
          foreach buffer [cw_delay_chain $inst $pin] {
            lappend removals [expr {[string match clock_window_* [$buffer getName]] ? $step(add) : $step(remove)}]
          }
          lappend entries [list [lindex $figures 1] [lindex $figures 2] $removals]
          lappend indices $index
        }
        incr index
      }
      set best [cw_window_moves $entries $step(add)]
      if {$best eq ""} {
        utl::error FLW 73 "Clock window: no move found for $clock."
      }
      foreach index $indices move [lindex $best 2] {
        set move_of($index) $move
      }
      puts [format "Clock window: round %d, %s window predicted %.1f ps" $round $clock [lindex $best 0]]
    }
    set moves {}
    set added 0
    set removed 0
    set index 0
    foreach tree $trees {
      lassign $tree clock inst pin net
      set move [expr {[info exists move_of($index)] ? $move_of($index) : 0}]
      for {set buffer 0} {$buffer < $move} {incr buffer} {
        cw_add_delay $inst $pin
        incr added
      }
      foreach buffer [lrange [cw_delay_chain $inst $pin] 0 [expr {-$move - 1}]] {
        cw_remove_delay $buffer
        incr removed
      }
      lappend moves $move
      incr index
    }
    if {$added + $removed == 0} {
      break
    }
    set before $arrivals
    set arrivals [cw_measure $trees]
    cw_report "round $round, $added delay buffers added and $removed removed"

    # Measure the step
    foreach kind {add remove} {
      set total($kind) 0.0
      set count($kind) 0
    }
    foreach old $before new $arrivals move $moves {
      if {$move == 0 || $old eq "" || $new eq ""} {
        continue
      }
      set kind [expr {$move > 0 ? "add" : "remove"}]
      set total($kind) [expr {$total($kind) + abs([lindex $new 0] - [lindex $old 0])}]
      incr count($kind) [expr {abs($move)}]
    }
    foreach kind {add remove} {
      if {$count($kind)} {
        set step($kind) [expr {$total($kind) / $count($kind)}]
      }
    }
    puts [format "Clock window: round %d measured %.1f ps for each buffer added and %.1f ps for each removed" $round $step(add) $step(remove)]
  }

  # Delay single early registers
  # One BUFx2 with a single load adds about 22 ps at SS.
  set single 22.0
  set delayed 0
  foreach sink [array names ::cw_arrival] {
    set clock $::cw_clock_of($sink)
    set arrival $::cw_arrival($sink)
    if {$arrival < $::cw_median($clock) - 15.0 && $arrival + $single <= $::cw_high($clock) - 2.0} {
      set inst [[ord::get_db_block] findInst [file dirname $sink]]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $::cw_delay_master -load_pins [get_pins $sink] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name "clock_window_delay_$::cw_delay_count" -net_name "clock_window_delay_net_$::cw_delay_count"
      incr ::cw_delay_count
      incr delayed
    }
  }
  puts "Clock window: $delayed registers delayed by a buffer at their clock pin"
  if {$delayed} {
    set arrivals [cw_measure $trees]
  }
  cw_report "after"
  foreach tree $trees figures $arrivals {
    lassign $tree clock inst pin net
    if {$figures ne ""} {
      puts [format "Clock window: %-4s %-44s mean %.1f ps, %.1f to %.1f ps, %d registers" $clock [$inst getName] {*}$figures]
    }
  }
}
cw_balance
