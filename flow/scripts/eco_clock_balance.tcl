# Clock balance on the routed database, on extracted parasitics
# The tree stage balances its local trees on placement parasitics, which estimate every clock wire on one layer. On the routed layout of run full_03_third_pass the local trees' mean arrivals at SS then spread over 30 ps (433.8 to 464.3 ps on the flow's SPEF), against 21 ps on placement parasitics: the extracted top-level branches differ by up to 12 ps where the estimate saw none, and global-route parasitics showed the same spread (14.6 ps). So the routed database is balanced once more here, on the SPEF that the ECO has read, before any timing repair.
# Each local tree (a tap buffer or a clock-gate copy, with every register below it) is moved so that the register arrivals of its clock at the slow corner fit the narrowest window: an early tree gets delay buffers ahead of its head, and a late tree loses delay buffers that the tree stage put there. Only whole trees move, so the registers of one tree keep their spread. Timing repair then runs with the tree frozen (flow/scripts/clock_freeze.tcl).

set ::eco_delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ::eco_delay_count 0

proc eco_registers_below {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[info exists ::eco_moved_leaf([$current getName])]} {
      continue
    }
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

proc eco_slow_arrival {pin_name} {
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

# Every local tree: its clock, the head pin that the top levels drive, and the net below the head
proc eco_local_trees {} {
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

# Mean, earliest and latest register arrival of each tree at the slow corner, and every register arrival by clock
proc eco_tree_arrivals {trees} {
  sta::find_timing -full_update
  set result {}
  array unset ::eco_all
  foreach tree $trees {
    lassign $tree clock inst pin net
    set values {}
    foreach sink [eco_registers_below $net] {
      set arrival [eco_slow_arrival $sink]
      if {$arrival ne ""} {
        lappend values $arrival
        lappend ::eco_all($clock) $arrival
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

proc eco_report {label trees arrivals} {
  foreach clock {clk hclk} {
    if {![info exists ::eco_all($clock)]} {
      utl::error FLW 60 "ECO clock balance: no register arrival found for $clock."
    }
    set values [lsort -real $::eco_all($clock)]
    set count [llength $values]
    puts [format "ECO clock balance: %s, %s: %d registers, arrival %.1f to %.1f ps at SS, skew %.1f ps, median %.1f ps" \
      $label $clock $count [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] [lindex $values [expr {$count / 2}]]]
  }
}

# The delay buffers that drive a head pin alone, nearest the head first: the tree stage's (clock_delay_N, clock_window_delay_N) and the ECO's own, also where insert_buffer named them inside a module (u_pipe1/u_matrix_gate/clock_delay_N)
proc eco_delay_chain {inst pin} {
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
    if {$driver eq "" || ![regexp {(^|/)(eco_)?clock_(window_)?delay_\d+$} [$driver getName]]} {
      break
    }
    lappend chain $driver
    set iterm [$driver findITerm A]
  }
  return $chain
}

# Take a delay buffer out: its loads go back on its input net, whose wire is stripped so that the router draws it again
proc eco_remove_delay {buffer} {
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
  if {[$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
  lappend ::eco_removed_delay_nets [$input getName]
}

proc eco_add_delay {inst pin} {
  lassign [$inst getLocation] x y
  set name "eco_clock_delay_$::eco_delay_count"
  insert_buffer -buffer_cell [$::eco_delay_master getName] -load_pins [list "[$inst getName]/$pin"] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $name -net_name "eco_clock_delay_net_$::eco_delay_count"
  incr ::eco_delay_count
}

# Split any clock leaf still wider than the tree stage's limit, in a procedure so that the split's variables stay clear of the ECO script's. On a tree stage that split its leaves this finds none; on run full_03_third_pass, built before the split, a 44.6 um leaf reached its registers with an 85 ps edge at TT against the 60 ps limit.
proc eco_leaf_split {} {
  source $::env(FLOW_SCRIPTS)/clock_leaves.tcl
}
eco_leaf_split

# Move a leaf driver that stands far from its registers to their centre. The tree builder can leave the buffer of a sparse leaf at a branch point of its tree: on the tree stage of the release run of commit b143c20 four leaves had their driver 20 to 40 um from the centre of their 7 to 11 registers, and at global route one of them (u_curve_gen/run_clk_tap8) reached its registers with a 129 ps edge and 42 ps of wire delay. Moved, the buffer drives a short leaf, and the long wire is on its input, driven by the stronger buffer above it. Its nets are routed again by the ECO, and until then they keep their old parasitics, so the balance below leaves the registers of a moved leaf out of its trees' figures: counted with their old wire, the moved leaf of u_curve_gen/run_clk_tap8 made its tree read 15 ps late, the balance took a delay buffer out ahead of it, and its other registers became the earliest of the die, 9 ps ahead of the next (release run, first ECO).
array set ::eco_moved_leaf {}
set ::eco_left_out 0
# The leaves that the leaf step above moved or split have no extracted parasitics for their new wires, so their registers are left out of the balance's figures too. On a database whose tree stage already ran that step it finds none; on the base database of run full_05_clean_pass, built before commit e86a691, it moves the leaves that carry dummy loads.
foreach name $::clock_changed_leaves {
  set ::eco_moved_leaf($name) 1
  foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      incr ::eco_left_out
    }
  }
}
puts "ECO clock leaves: [llength $::clock_changed_leaves] leaves moved or split by the leaf step; their $::eco_left_out registers are left out of the balance's figures"
proc eco_leaf_drivers {} {
  set limit 10.0
  set moved 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set other 0
    set dummies {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      } elseif {[string match clkload* [[$iterm getInst] getName]]} {
        # the tree builder's dummy loads go with the buffer, as at the tree stage (flow/scripts/clock_leaves.tcl)
        lappend dummies [$iterm getInst]
      } else {
        incr other
      }
    }
    if {$driver eq "" || $other || $count == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set centre_x [expr {int($sum_x / $count)}]
    set centre_y [expr {int($sum_y / $count)}]
    lassign [$driver getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $centre_x) + abs($y - $centre_y)}]]
    if {$distance <= $limit} {
      continue
    }
    $driver setLocation $centre_x $centre_y
    foreach dummy $dummies {
      $dummy setLocation $centre_x $centre_y
    }
    set ::eco_moved_leaf([$net getName]) 1
    incr ::eco_left_out $count
    puts [format "ECO clock leaves: %s moved %.1f um to the centre of its %d registers" [$driver getName] $distance $count]
    incr moved
  }
  puts "ECO clock leaves: $moved leaf drivers moved; their $::eco_left_out registers are left out of the balance's figures"
}
eco_leaf_drivers

# The leaf split above also gives a register that hangs on a branch net a buffer of its own (flow/scripts/clock_leaves.tcl). Such a new net has no extracted parasitics yet, so its register is left out of the balance's figures like that of a moved leaf.
foreach name $::clock_branch_nets {
  set ::eco_moved_leaf($name) 1
  incr ::eco_left_out
}

# Choose the moves of one clock's trees that give the narrowest window of register arrivals. Each tree can take delay buffers ahead of its head or lose those of its delay chain, and for each candidate top, the latest register of some tree after one of its moves, every tree takes the latest move that keeps its own latest register at or below the top. The top with the narrowest window wins, where every buffer added or taken out counts as 0.05 ps of window, so that a shift of every tree by one buffer is not taken for a gain of a picosecond or two.
proc eco_window_moves {entries step_add} {
  set candidates {}
  foreach entry $entries {
    lassign $entry earliest latest removals
    foreach shift [eco_shifts $removals $step_add] {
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
      foreach shift [lreverse [eco_shifts $removals $step_add]] {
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

# The moves open to one tree, each with the shift that it gives, from every delay buffer of its chain taken out to eight added
proc eco_shifts {removals step_add} {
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

# The balance runs in a procedure of its own, so that its variables stay clear of the ECO script's
proc eco_clock_balance {} {
  set ::eco_removed_delay_nets {}
  set trees [eco_local_trees]
  set arrivals [eco_tree_arrivals $trees]
  eco_report "before" $trees $arrivals

  # Three rounds: the first with the delay that one buffer is assumed to add or take away, the later ones with what the round before measured
  # Moving every tree's mean to the median left the whole-tree steps of 15 to 26 ps as skew, so the moves are chosen on each tree's earliest and latest register instead.
  set step(add) 15.0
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
          foreach buffer [eco_delay_chain $inst $pin] {
            lappend removals [expr {[regexp {(^|/)(eco_|clock_window_)} [$buffer getName]] ? $step(add) : $step(remove)}]
          }
          lappend entries [list [lindex $figures 1] [lindex $figures 2] $removals]
          lappend indices $index
        }
        incr index
      }
      set best [eco_window_moves $entries $step(add)]
      foreach index $indices move [lindex $best 2] {
        set move_of($index) $move
      }
      puts [format "ECO clock balance: round %d, %s window predicted %.1f ps" $round $clock [lindex $best 0]]
    }
    set moves {}
    set added 0
    set removed 0
    set index 0
    foreach tree $trees {
      lassign $tree clock inst pin net
      set move [expr {[info exists move_of($index)] ? $move_of($index) : 0}]
      for {set buffer 0} {$buffer < $move} {incr buffer} {
        eco_add_delay $inst $pin
        incr added
      }
      foreach buffer [lrange [eco_delay_chain $inst $pin] 0 [expr {-$move - 1}]] {
        eco_remove_delay $buffer
        incr removed
      }
      lappend moves $move
      incr index
    }
    if {$added + $removed == 0} {
      break
    }
    set before $arrivals
    set arrivals [eco_tree_arrivals $trees]
    eco_report "round $round, $added delay buffers added and $removed removed" $trees $arrivals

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
    puts [format "ECO clock balance: round %d measured %.1f ps for each buffer added and %.1f ps for each removed" $round $step(add) $step(remove)]
  }
  foreach tree $trees figures $arrivals {
    lassign $tree clock inst pin net
    if {$figures ne ""} {
      puts [format "ECO clock balance: %-4s %-44s mean %.1f ps, %.1f to %.1f ps, %d registers" $clock [$inst getName] {*}$figures]
    }
  }
}
eco_clock_balance
