# Clock tree, top levels

set block [ord::get_db_block]
set ::top_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set ::local_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set ::clock_tree_tap_nets {}
set ::clock_tree_local_nets {}
set ::clock_tree_top_nets {}
set ::clock_tree_icgs {}

# A clock gate is copied for each tap that holds at least this many of its registers
set ::clock_gate_min_registers 16
set ::clock_gate_merge_distance 30

proc um {value} {
  return [ord::microns_to_dbu $value]
}

# Take the register-file clock pins off the clock net. The tree builder would put the macros on a tree of their own, clocked well before the registers, so they are hung on their tap's register tree after it is built.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach name {rclk wclk} {
    set iterm [$inst findITerm $name]
    lappend ::macro_clock_pins [list [$inst getName] $name [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::macro_clock_pins] register-file clock pins taken off the tree"

# Place a clock buffer between two nets
proc clock_buffer {name x y input_net {master ""}} {
  set block [ord::get_db_block]
  if {$master eq ""} {
    set master $::top_master
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  set x [expr {[um $x] - [$master getWidth] / 2}]
  set y [expr {[um $y] - [$master getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::clock_tree_top_nets $net
  return $net
}

# Run a buffered wire from a net to a point, one repeater every step um at most
proc clock_wire {name from_x from_y to_x to_y input_net step} {
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {max(1, int(ceil($length / $step - 1e-6)))}]
  set net $input_net
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index) / $count}]
    set x [expr {$from_x + $share * ($to_x - $from_x)}]
    set y [expr {$from_y + $share * ($to_y - $from_y)}]
    set suffix [expr {$index == $count ? "" : "_r$index"}]
    set net [clock_buffer "$name$suffix" $x $y $net]
  }
  return $net
}

# Move a tap point clear of the register files, to the nearest side of the macro and its 1.08 um row halo, with room for the buffer
proc clear_of_macros {x y} {
  set block [ord::get_db_block]
  set halo 1.58
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set left [expr {[ord::dbu_to_microns [$box xMin]] - $halo}]
    set right [expr {[ord::dbu_to_microns [$box xMax]] + $halo}]
    set bottom [ord::dbu_to_microns [$box yMin]]
    set top [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set x [expr {$x - $left < $right - $x ? $left : $right}]
    }
  }
  return $x
}

# Build a symmetric tree along x: from a node at the centre of a span of columns, split the span in two until each half is one column. Every tap then sits behind the same wire lengths and buffer stages.
proc clock_branch {name x y net first last x_min pitch rows step} {
  if {$first == $last} {
    if {[llength $rows] == 1} {
      return [list [list $first 0 $net $x $y]]
    }
    set taps {}
    foreach row_y $rows row [list 0 1] {
      lappend taps [list $first $row $net [clear_of_macros $x $row_y] $row_y]
    }
    return $taps
  }
  set middle [expr {($first + $last + 1) / 2}]
  set taps {}
  foreach range [list [list $first [expr {$middle - 1}]] [list $middle $last]] side {west east} {
    lassign $range child_first child_last
    set child_x [expr {$x_min + ($child_first + $child_last + 1) * $pitch / 2.0}]
    set child_net [clock_wire "${name}_$side" $x $y $child_x $y $net $step]
    lappend taps {*}[clock_branch "${name}_$side" $child_x $y $child_net $child_first $child_last $x_min $pitch $rows $step]
  }
  return $taps
}

# Find the registers, clock gates and their gated registers below a clock port
proc clock_sinks {port_net} {
  set direct {}
  set gates {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } else {
      lappend direct $iterm
    }
  }
  return [list $direct $gates]
}

proc iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Tree for one clock: trunk from the port to the root, symmetric tree to the taps, a local net below each tap for its registers, and one clock gate for each tap that the gate's registers reach
proc clock_tree {clock x_min x_max columns rows root_y step} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock] getNet]
  lassign [clock_sinks $port_net] direct gates
  set pitch [expr {($x_max - $x_min) / $columns}]
  set root_x [expr {$x_min + $columns * $pitch / 2.0}]

  # Trunk
  set port_box [[$block findBTerm $clock] getBBox]
  set port_x [ord::dbu_to_microns [$port_box xMax]]
  set port_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
  set port_iterms {}
  foreach iterm [$port_net getITerms] {
    lappend port_iterms $iterm
  }
  foreach iterm $port_iterms {
    $iterm disconnect
  }
  set root_net [clock_wire "${clock}_root" $port_x $port_y $root_x $root_y $port_net $step]

  # Branches to the taps
  set taps [clock_branch "${clock}_tree" $root_x $root_y $root_net 0 [expr {$columns - 1}] $x_min $pitch $rows $step]
  set row_split [expr {[llength $rows] == 1 ? 1e9 : ([lindex $rows 0] + [lindex $rows 1]) / 2.0}]
  proc tap_of {x y} [list expr "min($columns - 1, max(0, int((\$x - $x_min) / $pitch))) * 2 + (\$y > $row_split ? 1 : 0)"]

  # Local net below each tap
  foreach tap $taps {
    lassign $tap column row tap_net tap_x tap_y
    set key [expr {$column * 2 + $row}]
    set local [clock_buffer "${clock}_tap_${column}_${row}" $tap_x $tap_y $tap_net $::local_master]
    set ::clock_tree_top_nets [lrange $::clock_tree_top_nets 0 end-1]
    set local_net($key) $local
    set tap_input($key) $tap_net
    lappend ::clock_tree_tap_nets [list $clock $column $row $tap_net $local]
    lappend ::clock_tree_local_nets $local
  }

  # Move the registers to their taps
  foreach iterm $port_iterms {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [iterm_xy $iterm] x y
    $iterm connect $local_net([tap_of $x $y])
  }
  set ::macro_taps($clock) [list $x_min $pitch $columns $row_split]

  # Remove the local buffers of taps without registers
  foreach key [array names local_net] {
    if {[llength [$local_net($key) getITerms]] > 1} {
      continue
    }
    set driver [[lindex [$local_net($key) getITerms] 0] getInst]
    set index [lsearch -exact $::clock_tree_local_nets $local_net($key)]
    set ::clock_tree_local_nets [lreplace $::clock_tree_local_nets $index $index]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $local_net($key)
    unset local_net($key)
  }

  # Clone each clock gate for every tap that its registers reach, each clone beside its registers and fed straight from the tap
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set enable_net [[$gate findITerm ENA] getNet]
    set test_net [[$gate findITerm SE] getNet]
    array unset group
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [iterm_xy $iterm] x y
      lappend group([tap_of $x $y]) $iterm
    }
    set keys [lsort -integer [array names group]]
    set largest [lindex $keys 0]
    foreach key $keys {
      if {[llength $group($key)] > [llength $group($largest)]} {
        set largest $key
      }
    }

    # Give a few registers in a tap no gate of their own, but hang them on the gate of the nearest larger group if it stands close.
    # Merged from farther away, they stretched the copy's leaves to 46 um and clocked them 40 ps late (run full_03_third_pass).
    array unset centre
    foreach key $keys {
      set sum_x 0
      set sum_y 0
      foreach iterm $group($key) {
        lassign [iterm_xy $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set centre($key) [list [expr {$sum_x / [llength $group($key)]}] [expr {$sum_y / [llength $group($key)]}]]
    }
    foreach key $keys {
      if {$key == $largest || [llength $group($key)] >= $::clock_gate_min_registers} {
        continue
      }
      lassign $centre($key) x y
      set nearest $largest
      set best 1e9
      foreach other $keys {
        if {$other == $key || ![info exists group($other)] || [llength $group($other)] < $::clock_gate_min_registers} {
          continue
        }
        lassign $centre($other) other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $other
        }
      }
      if {$best > $::clock_gate_merge_distance} {
        continue
      }
      lappend group($nearest) {*}$group($key)
      unset group($key)
    }
    set keys [lsort -integer [array names group]]

    foreach key $keys {
      if {$key == $largest} {
        set inst $gate
        set net $gated_net
      } else {
        set inst [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_tap$key"]
        set net [odb::dbNet_create $block "[$gated_net getName]_tap$key"]
        $net setSigType CLOCK
        [$inst findITerm ENA] connect $enable_net
        [$inst findITerm SE] connect $test_net
        [$inst findITerm GCLK] connect $net
        foreach iterm $group($key) {
          $iterm disconnect
          $iterm connect $net
        }
      }
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $tap_input($key)
      set sum_x 0
      set sum_y 0
      foreach iterm $group($key) {
        lassign [iterm_xy $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $group($key)]
      $inst setLocation [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]]
      $inst setPlacementStatus PLACED
      lappend ::clock_tree_icgs [list $clock $key $inst $net]
      lappend ::clock_tree_local_nets $net
    }
    puts [format "Clock tree: %s in %d copies, on taps %s" [$gate getName] [llength $keys] $keys]
  }
  puts [format "Clock tree: %s trunk to the root at (%.1f, %.1f), %d taps every %.1f um" $clock $root_x $root_y [llength $taps] $pitch]
}

# Core clock: eight columns of taps along the die, one in each half of the height
set core [$block getCoreArea]
set core_x_min [ord::dbu_to_microns [$core xMin]]
set core_x_max [ord::dbu_to_microns [$core xMax]]
set core_y_min [ord::dbu_to_microns [$core yMin]]
set core_height [expr {[ord::dbu_to_microns [$core yMax]] - $core_y_min}]
set die_centre_y [expr {[ord::dbu_to_microns [[$block getDieArea] yMax]] / 2.0}]
set tap_rows [list [expr {$core_y_min + $core_height / 4}] [expr {$core_y_min + 3 * $core_height / 4}]]
clock_tree clk $core_x_min $core_x_max 8 $tap_rows $die_centre_y 102

# Fabric clock: four taps in one row over its own registers in the northwest
set x_max 0
set y_min 1e9
set y_max 0
lassign [clock_sinks [[$block findBTerm hclk] getNet]] direct gates
foreach gate $gates {
  lappend direct {*}[[[$gate findITerm GCLK] getNet] getITerms]
}
foreach iterm $direct {
  if {[$iterm isOutputSignal]} {
    continue
  }
  lassign [iterm_xy $iterm] x y
  set x_max [expr {max($x_max, $x)}]
  set y_min [expr {min($y_min, $y)}]
  set y_max [expr {max($y_max, $y)}]
}
set fabric_row [expr {($y_min + $y_max) / 2}]
clock_tree hclk $core_x_min [expr {$x_max + 2.0}] 4 [list $fabric_row] $fabric_row 102

puts "Clock tree: [llength $::clock_tree_top_nets] top-level nets, [llength $::clock_tree_local_nets] local nets for the tree builder"

# Build only the local trees below the taps
set local_names {}
foreach net $::clock_tree_local_nets {
  lappend local_names [$net getName]
}

# Keep each leaf within 20 um. At the default 50 um, leaves over the sparse sinks of a tap spanned up to 65 um, and at global route one of them reached its registers 40 ps late with a 125 ps edge at SS (run full_03_third_pass).
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_max_diameter 20 -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -buf_list $::env(CTS_BUF_LIST) -clk_nets $local_names]
