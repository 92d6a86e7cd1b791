# Local tree balance
# The tree builder balances each local tree on its own, so a tree over a few registers arrives up to 100 ps before one over a thousand. Delay buffers ahead of each early tree bring its mean register arrival at the slow corner to that of the latest tree of its clock.
proc registers_below {net} {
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
        if {[[$inst findITerm Y] getNet] ne "NULL"} {
          lappend queue [[$inst findITerm Y] getNet]
        }
      } elseif {[string match *DF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks "[$inst getName]/CLK"
      }
    }
  }
  return $sinks
}

proc slow_arrival {pin_name} {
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

proc local_trees {} {
  set trees {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(h?clk)_tap_\d+_\d+$} [$inst getName] -> clock]} {
      lappend trees [list $clock [$inst findITerm A] [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      set clock [expr {[string match *u_hold_gate* [$inst getName]] ? "hclk" : "clk"}]
      lappend trees [list $clock [$inst findITerm CLK] [[$inst findITerm GCLK] getNet]]
    }
  }
  return $trees
}

proc mean_arrivals {trees} {
  estimate_parasitics -placement
  sta::find_timing -full_update
  set means {}
  foreach tree $trees {
    lassign $tree clock head net
    set values {}
    foreach pin [registers_below $net] {
      set arrival [slow_arrival $pin]
      if {$arrival ne ""} {
        lappend values $arrival
        set ::arrival($pin) $arrival
      }
    }
    if {[llength $values]} {
      lappend means [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set ::earliest($head) [tcl::mathfunc::min {*}$values]
      set ::latest($head) [tcl::mathfunc::max {*}$values]
    } else {
      lappend means ""
    }
  }
  return $means
}

proc add_delay {head count} {
  set inst [$head getInst]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $::delay_master -load_pins [list "[$inst getName]/[[$head getMTerm] getName]"] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name "clock_delay_$::delay_count" -net_name "clock_delay_net_$::delay_count"
    incr ::delay_count
  }
}

set_propagated_clock [all_clocks]
set ::delay_master BUFx4_ASAP7_75t_L
set ::delay_count 0
set trees [local_trees]

# Aim every tree at the latest mean of its clock. The first round adds one buffer for each 30 ps short, which undershoots, and the later rounds use the delay that a buffer was measured to add.
set means [mean_arrivals $trees]
foreach clock {clk hclk} {
  set target($clock) 0
}
foreach tree $trees mean $means {
  if {$mean ne ""} {
    set clock [lindex $tree 0]
    set target($clock) [expr {max($target($clock), $mean)}]
  }
}
set delay_step 30.0
for {set round 1} {$round <= 3} {incr round} {
  set inserted 0
  set counts {}
  foreach tree $trees mean $means {
    lassign $tree clock head net
    set count 0
    if {$mean ne ""} {
      set count [expr {$round == 1 ? int(($target($clock) - $mean) / $delay_step) : int(round(($target($clock) - $mean) / $delay_step))}]

      # Leave a tree that overshot the target as it is, because a buffer can only be added
      set count [expr {max(0, $count)}]
    }
    lappend counts $count
    add_delay $head $count
    incr inserted $count
  }
  if {$inserted == 0} {
    break
  }

  # Measure what a delay buffer added
  set before $means
  set means [mean_arrivals $trees]
  set added 0.0
  set buffers 0
  foreach old $before new $means count $counts {
    if {$count > 0} {
      set added [expr {$added + $new - $old}]
      incr buffers $count
    }
  }
  set delay_step [expr {$added / $buffers}]
  puts [format "Clock tree: balancing round %d, %d delay buffers of %.1f ps each on average, targets %.1f ps (clk) and %.1f ps (hclk)" $round $inserted $delay_step $target(clk) $target(hclk)]
}

# Close the spread between the earliest and the latest register of each clock. A tree whose earliest register leads the clock's latest by more than a delay step gets one more buffer, where that does not make it the latest by more than 3 ps.
for {set round 1} {$round <= 2} {incr round} {
  foreach clock {clk hclk} {
    set last($clock) 0
  }
  foreach tree $trees mean $means {
    lassign $tree clock head net
    if {$mean ne ""} {
      set last($clock) [expr {max($last($clock), $::latest($head))}]
    }
  }
  set inserted 0
  foreach tree $trees mean $means {
    lassign $tree clock head net
    if {$mean ne "" && $::earliest($head) < $last($clock) - 0.9 * $delay_step && $::latest($head) + $delay_step <= $last($clock) + 3.0} {
      add_delay $head 1
      incr inserted
    }
  }
  if {$inserted == 0} {
    break
  }
  set means [mean_arrivals $trees]
  puts [format "Clock tree: spread round %d, %d delay buffers on the earliest trees" $round $inserted]
}

# Delay a register that its tree clocks well ahead of the tree's mean at its own clock pin. The tree builder can hang a lone register on an upper branch, and one such register of pipe 1 led its tree by 46 ps (run full_03_third_pass).
set inserted 0
foreach tree $trees mean $means {
  lassign $tree clock head net
  if {$mean eq ""} {
    continue
  }
  foreach pin [registers_below $net] {
    if {![info exists ::arrival($pin)] || $::arrival($pin) >= $mean - 1.5 * $delay_step} {
      continue
    }
    set count [expr {int(round(($mean - $::arrival($pin)) / $delay_step))}]
    set inst [[ord::get_db_block] findInst [file dirname $pin]]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $::delay_master -load_pins [get_pins $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name "clock_delay_$::delay_count" -net_name "clock_delay_net_$::delay_count"
      incr ::delay_count
    }
    puts [format "Clock tree: %s %.1f ps ahead of its tree's mean, %d delay buffers at its clock pin" $pin [expr {$mean - $::arrival($pin)}] $count]
    incr inserted $count
  }
}
if {$inserted} {
  set means [mean_arrivals $trees]
}

foreach tree $trees mean $means {
  lassign $tree clock head net
  puts [format "Clock tree: %-4s %-44s mean %s ps" $clock [[$head getInst] getName] [expr {$mean eq "" ? "-" : [format %.1f $mean]}]]
}
