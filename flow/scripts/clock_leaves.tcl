# Clock leaf split
# The tree builder's sink clustering bounds its lower leaves, but a first-level net of a small local tree can still drive registers over 45 to 56 um. On the flow's SPEF of run full_03_third_pass the two worst such leaves spread their registers over 15.2 and 25.3 ps and came 16 ps after their sibling leaves, while every leaf under 30 um spread its registers over 5.4 ps at most. Each leaf wider than the limit is cut into runs along the die's long axis, no wider than the limit, and every run after the first gets a buffer of the leaf's own kind fed from the leaf's parent net, so that the stage count stays the same. The width is the half-perimeter of the registers' clock pins.
set leaf_limit 30.0
set driver_limit 10.0

proc leaf_span {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set block [ord::get_db_block]
set split_leaves 0
# Every leaf net that this step moves or splits, for the ECO's balance, which leaves their registers out until they are routed again
set ::clock_changed_leaves {}
set moved_drivers 0
set new_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }

  # Take leaves whose driver is a buffer and whose loads are all register clock pins
  # The tree builder's dummy loads (clkload*) balance a leaf and go with its buffer. On run full_05_clean_pass a leaf with one dummy load was passed by, and its buffer, 27 to 41 um from its 12 registers, gave them a 71.5 ps edge at TT.
  set driver ""
  set sinks {}
  set dummies {}
  set other 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm]
    } elseif {[string match clkload* [[$iterm getInst] getName]]} {
      lappend dummies [$iterm getInst]
    } else {
      incr other
    }
  }
  if {$driver eq "" || $other || [llength $sinks] < 2 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  if {[leaf_span $sinks] <= $leaf_limit} {
    # A narrow leaf keeps its registers, but its buffer goes to their centre where the tree builder left it over 10 um away at a branch point of a sparse tree. On run full_04_release five leaf buffers stood 11.5 to 39.9 um from their registers, and one of them clocked its eleven registers 28 ps late with a 99 ps edge at TT.
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
      set sum_x [expr {$sum_x + [lindex $sink 0]}]
      set sum_y [expr {$sum_y + [lindex $sink 1]}]
    }
    set centre_x [expr {$sum_x / [llength $sinks]}]
    set centre_y [expr {$sum_y / [llength $sinks]}]
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs([ord::dbu_to_microns $driver_x] - $centre_x) + abs([ord::dbu_to_microns $driver_y] - $centre_y)}]
    if {$distance > $driver_limit} {
      $driver setLocation [ord::microns_to_dbu $centre_x] [ord::microns_to_dbu $centre_y]
      foreach dummy $dummies {
        $dummy setLocation [ord::microns_to_dbu $centre_x] [ord::microns_to_dbu $centre_y]
      }
      lappend ::clock_changed_leaves [$net getName]
      incr moved_drivers
    }
    continue
  }
  set parent [[$driver findITerm A] getNet]

  # Cut the sinks into runs along the die's long axis, each within the limit
  set parts {}
  set part {}
  foreach sink [lsort -real -index 0 $sinks] {
    if {[llength $part] && [leaf_span [concat $part [list $sink]]] > $leaf_limit} {
      lappend parts $part
      set part {}
    }
    lappend part $sink
  }
  lappend parts $part

  # Keep the first run on the leaf's own buffer, and give each other run a new one at its centre
  set index 0
  foreach part $parts {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $part {
      set sum_x [expr {$sum_x + [lindex $sink 0]}]
      set sum_y [expr {$sum_y + [lindex $sink 1]}]
    }
    set centre_x [ord::microns_to_dbu [expr {$sum_x / [llength $part]}]]
    set centre_y [ord::microns_to_dbu [expr {$sum_y / [llength $part]}]]
    if {$index == 0} {
      $driver setLocation $centre_x $centre_y
      foreach dummy $dummies {
        $dummy setLocation $centre_x $centre_y
      }
    } else {
      set name "[$driver getName]_part$index"
      set buffer [odb::dbInst_create $block [$driver getMaster] $name]
      set part_net [odb::dbNet_create $block "${name}_net"]
      $part_net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $part_net
      $buffer setLocation $centre_x $centre_y
      $buffer setPlacementStatus PLACED
      foreach sink $part {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $part_net
      }
      lappend ::clock_changed_leaves [$part_net getName]
      incr new_buffers
    }
    incr index
  }
  lappend ::clock_changed_leaves [$net getName]
  incr split_leaves
}
puts "Clock tree: $split_leaves leaves wider than $leaf_limit um split, $new_buffers buffers added, $moved_drivers leaf buffers moved to the centre of their registers"

# A register that the tree builder hung on a branch net, one that drives clock buffers or gates too, gets a buffer of its own beside it, so that it has as many stages as the registers of the leaves beside it. On the tree stage of run full_05 one register (u_pipe0/u_chroma_up/cb[5]) hung on the first level below a clock-gate copy, 29.8 um from that level's buffer, and was clocked 20.7 ps before every other register at SS (425.9 against 446.6 ps on placement parasitics), which alone made the register skew 56.9 ps instead of 36.2 ps. A BUFx2 with that one load adds 22.6 ps at SS, about one leaf stage. The new nets are listed in ::clock_branch_nets for the ECO's balance.
set ::clock_branch_nets {}
set branch_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set branch_registers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers {}
  set branches 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {(^|/)(eco_)?clock_(window_)?delay_\d+$} [[$iterm getInst] getName]]} {
      # Skip the balance's delay buffers, because one at a single register does not make its leaf a branch
      continue
    } elseif {[string match BUF* $master] || [string match ICG* $master]} {
      incr branches
    } elseif {[string match *DF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    }
  }
  if {$branches} {
    foreach iterm $registers {
      lappend branch_registers [list $iterm $net]
    }
  }
}
set index 0
foreach entry $branch_registers {
  lassign $entry iterm net
  set register [$iterm getInst]
  set name "clock_branch_$index"
  while {[$block findInst $name] ne "NULL" || [$block findNet "${name}_net"] ne "NULL"} {
    incr index
    set name "clock_branch_$index"
  }
  set buffer [odb::dbInst_create $block $branch_master $name]
  set branch_net [odb::dbNet_create $block "${name}_net"]
  $branch_net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch_net
  $iterm connect $branch_net
  lassign [$register getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::clock_branch_nets "${name}_net"
  puts "Clock tree: [$register getName] hung on branch [$net getName], now behind $name beside it"
  incr index
}
puts "Clock tree: [llength $branch_registers] registers on branch nets given a buffer of their own"
