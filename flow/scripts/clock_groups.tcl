# Clock first-level groups
# Below a tap buffer or a clock gate, the tree builder leaves one first-level buffer that drives every leaf buffer of the tap's region (up to 19 over 50 x 40 um), and the router joins those loads by one Steiner tree of about 42 fF. On global-route parasitics of the tree of HEAD 8dc3b59, the far leaves of u_pipe0/u_pixel_gate/u_icg_tap6 were reached with 26 ps of wire delay and a 96 ps edge, against 57 ps at the driver, and their registers were clocked up to 37 ps after those of the near leaves; u_curve_gen/u_run_gate/u_icg_tap6 spread 28 ps the same way (runs/cts_08_first_level_groups.rst).
# Each first-level net whose loads span more than the limit is cut by halves along the longer side of their box, at most twice, and every group after the first gets a buffer of the same kind beside the first-level buffer, fed from the head's net. Every leaf keeps its stage count, each net carries a quarter to a half of the load, and the head drives at most four buffer inputs beside it. Buffers at the groups' centres instead put the long wires on the head's net, which a clock gate of the smallest size drives, and made the latest tree 54 ps later (same record).
set group_limit 25.0
set ::group_depth 2

proc group_span {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc group_split {points limit depth} {
  lassign [group_span $points] x0 y0 x1 y1
  if {[llength $points] < 2 || $depth == 0 || $x1 - $x0 + $y1 - $y0 <= $limit} {
    return [list $points]
  }
  set index [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set sorted [lsort -real -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [group_split [lrange $sorted 0 [expr {$half - 1}]] $limit [expr {$depth - 1}]] [group_split [lrange $sorted $half end] $limit [expr {$depth - 1}]]]
}

# A head is a tap buffer of the own top tree or a clock gate
proc group_head {inst} {
  return [expr {[regexp {^h?clk_tap_\d+_\d+$} [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]}]
}

set block [ord::get_db_block]
set grouped_nets 0
set group_buffers 0
set first_level {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  set other 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm]
    } else {
      incr other
    }
  }
  if {$driver eq "" || $other || [llength $loads] < 2 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set head_net [[$driver findITerm A] getNet]
  set head ""
  foreach iterm [$head_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set head [$iterm getInst]
    }
  }
  if {$head eq "" || ![group_head $head]} {
    continue
  }
  lappend first_level [list $net $driver $head_net $loads]
}

foreach entry $first_level {
  lassign $entry net driver head_net loads
  set groups [group_split $loads $group_limit $::group_depth]
  if {[llength $groups] < 2} {
    continue
  }
  lassign [$driver getLocation] x y
  set group_index 0
  foreach group_loads $groups {
    if {$group_index > 0} {
      set name "[$driver getName]_group$group_index"
      set buffer [odb::dbInst_create $block [$driver getMaster] $name]
      set group_net [odb::dbNet_create $block "${name}_net"]
      $group_net setSigType CLOCK
      [$buffer findITerm A] connect $head_net
      [$buffer findITerm Y] connect $group_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      foreach load $group_loads {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $group_net
      }
      incr group_buffers
    }
    incr group_index
  }
  incr grouped_nets
}
puts "Clock tree: [llength $first_level] first-level nets, $grouped_nets wider than $group_limit um cut into groups, $group_buffers buffers added"
