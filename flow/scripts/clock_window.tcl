# Clock balance by arrival window, on the own physical check's terms
# The balance by means (flow/scripts/clock_balance.tcl) moves every local tree's mean towards the latest mean in steps of a BUFx4 (25 to 27 ps), and the nested trees below a tap move with it. On the tree stage of run full_08_clean_pass it left the register arrivals spread over 47.9 ps at SS without derates (433.9 to 481.7 ps), the trees' means over 29 ps, against a bound of 44.4 ps. This pass, run after it and after legalization, moves whole trees by the window of their earliest and latest registers rather than their means, in steps of a BUFx2, with the measure that scripts/check_physical.tcl uses: placement parasitics, both corners, no derates. Each round legalizes the new buffers before it measures. A last step delays single registers that lie well ahead of their clock's window. The same choice of moves cut the ECO's spread on the routed base database of run full_08_clean_pass from 42.4 to 29.6 ps (runs/eco_03_window_balance.rst).

set ::cw_delay_master BUFx2_ASAP7_75t_L
set ::cw_delay_count 0

# The register clock pins below a net, through buffers, stopping at clock gates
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

# Every local tree: its clock, its head instance and pin, and the net below the head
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

# Legalize, estimate and time; return each tree's mean, earliest and latest register arrival at SS, and note every register's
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

# The delay buffers that drive a head pin alone, nearest the head first: the balance by means' (clock_delay_N) and this pass's own (clock_window_delay_N)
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

# Take a delay buffer out: its loads go back on its input net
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

# The moves open to one tree, each with the shift that it gives, from every delay buffer of its chain taken out to eight added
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

# Choose the moves of one clock's trees that give the narrowest window of register arrivals. For each candidate top, the latest register of some tree after one of its moves, every tree takes the latest move that keeps its own latest register at or below the top. The top with the narrowest window wins, where every buffer added or taken out counts as 0.05 ps of window, so that a shift of every tree by one buffer is not taken for a gain of a picosecond or two.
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
  # Time without derates, as the own check does. The caller reads the constraints again afterwards, which restores them.
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set_propagated_clock [all_clocks]
  set trees [cw_local_trees]
  set arrivals [cw_measure $trees]
  cw_report "before"

  # Three rounds of whole-tree moves: the first with the delay that one buffer is assumed to add or take away, the later ones with what the round before measured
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

    # Measure what one buffer added or took away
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

  # Delay each register that lies in the earliest 15 ps below its clock's median by one BUFx2 at its clock pin, where that keeps it at least 2 ps under the clock's latest register. One BUFx2 with a single load adds about 22 ps at SS (flow/scripts/clock_leaves.tcl).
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
