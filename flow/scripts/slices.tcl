# Bit-slice placement of the pixel pipes

# The registers are fixed, so that they stay on their sites through the tree and every repair. Each site keeps room for the largest scan flop, because repair may still upsize a fixed register in place.

# Units of each pipe from the matrix through re-encoding, and the unit that feeds them
set slice_units {u_csc u_pq_eotf_* u_curve_lookup u_gain u_pq_oetf_*}
set slice_source {u_chroma_up}
set pipes {u_pipe0 u_pipe1}
set target_density 0.55
set largest_register [ord::dbu_to_microns [[[ord::get_db] findMaster SDFHx4_ASAP7_75t_L] getWidth]]

set block [ord::get_db_block]

proc is_register {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Return the registers that a net reaches through combinational logic
proc registers_reached {nets visited_name} {
  upvar $visited_name visited
  set found {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set id [$inst getId]
        if {[info exists visited($id)]} {
          continue
        }
        set master [$inst getMaster]
        if {[is_register $inst]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
          }
          continue
        }
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
          continue
        }
        set visited($id) 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

proc output_net {inst} {
  return [[$inst findITerm QN] getNet]
}

# Sort key that keeps bus bits in order, for example rgb[2][9]
proc bit_key {name} {
  set base [regsub -all {\[[0-9]+\]} $name ""]
  set key $base
  foreach index [regexp -all -inline {\[([0-9]+)\]} $name] {
    if {[string is integer $index]} {
      append key [format ".%05d" $index]
    }
  }
  return $key
}

# Find the free site nearest to a column in one row, clear of fixed cells
proc free_site {row_index x width occupied_name} {
  upvar $occupied_name occupied
  set site 0.054
  set candidate [expr {$site * round($x / $site)}]
  for {set step 0} {$step < 200} {incr step} {
    foreach offset [list $step [expr {-$step}]] {
      set left [expr {$candidate + $offset * $site}]
      set right [expr {$left + $width + $site}]
      set clear 1
      if {[info exists occupied($row_index)]} {
        foreach span $occupied($row_index) {
          lassign $span span_left span_right
          if {$left < $span_right && $right > $span_left} {
            set clear 0
            break
          }
        }
      }
      if {$clear} {
        lappend occupied($row_index) [list [expr {$left - $site}] $right]
        return $left
      }
    }
  }
  return ""
}

# Record the rows, by height, and the cells already fixed in them
array set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set bottom [format %.3f [ord::dbu_to_microns [$box yMin]]]
  lappend segments($bottom) [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] [$row getOrient]]
}
set row_bottoms [lsort -real [array names segments]]
array set occupied {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set index [lsearch -exact $row_bottoms [format %.3f [ord::dbu_to_microns [$box yMin]]]]
  if {$index >= 0} {
    lappend occupied($index) [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
}

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_height [expr {$core_top - $core_bottom}]

set record [open $::env(RESULTS_DIR)/slice_sites.txt w]
set placed_total 0

foreach pipe $pipes {
  # Sort the pipe's registers into slice units, pipe-level registers and the source unit
  set unit_registers {}
  set pipe_registers {}
  set source_registers {}
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "$pipe/*" $name]} {
      continue
    }
    set local [string range $name [expr {[string length $pipe] + 1}] end]
    set unit [lindex [split $local /] 0]
    set in_slice 0
    foreach pattern $slice_units {
      if {[string match $pattern $unit] && [string first / $local] > 0} {
        set in_slice 1
      }
    }
    if {$in_slice} {
      set master [$inst getMaster]
      set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    if {![is_register $inst]} {
      continue
    }
    if {$in_slice} {
      lappend unit_registers $inst
    } elseif {[string first / $local] < 0} {
      lappend pipe_registers $inst
    } elseif {[lsearch -exact $slice_source $unit] >= 0} {
      lappend source_registers $inst
    }
  }
  if {![llength $unit_registers] || ![llength $source_registers]} {
    utl::error FLW 40 "Slices: $pipe has [llength $unit_registers] unit registers and [llength $source_registers] source registers."
  }

  # Number the stages by register distance from the source unit
  array unset stage
  array set candidate {}
  foreach inst [concat $unit_registers $pipe_registers] {
    set candidate([$inst getId]) 1
  }
  array unset visited
  set frontier $source_registers
  set level 0
  while {[llength $frontier]} {
    incr level
    set nets {}
    foreach inst $frontier {
      if {[output_net $inst] ne "NULL"} {
        lappend nets [output_net $inst]
      }
    }
    set frontier {}
    foreach inst [registers_reached $nets visited] {
      set id [$inst getId]
      if {[info exists candidate($id)] && ![info exists stage($id)]} {
        set stage($id) $level
        lappend frontier $inst
      }
    }
  }

  # Place registers that the source does not reach, such as the curve banks, one stage ahead of what they feed
  set unreached {}
  foreach inst $unit_registers {
    if {![info exists stage([$inst getId])]} {
      lappend unreached $inst
    }
  }
  for {set pass 0} {$pass < 40 && [llength $unreached]} {incr pass} {
    set remaining {}
    foreach inst $unreached {
      array unset seen
      set best ""
      foreach target [registers_reached [list [output_net $inst]] seen] {
        if {[info exists stage([$target getId])]} {
          set value [expr {$stage([$target getId]) - 1}]
          if {$best eq "" || $value < $best} {
            set best $value
          }
        }
      }
      if {$best eq ""} {
        lappend remaining $inst
      } else {
        set stage([$inst getId]) [expr {max(1, $best)}]
      }
    }
    if {[llength $remaining] == [llength $unreached]} {
      break
    }
    set unreached $remaining
  }

  # Group the registers by stage, bits in order
  array unset members
  set last_stage 0
  foreach inst [concat $unit_registers $pipe_registers] {
    set id [$inst getId]
    if {![info exists stage($id)]} {
      continue
    }
    lappend members($stage($id)) [list [bit_key [$inst getName]] $inst]
    set last_stage [expr {max($last_stage, $stage($id))}]
  }

  # Spread the stages from the pixel end of the die inward over the width that the pipe's logic needs
  set span [expr {$cell_area / ($core_height * $target_density)}]
  set outer 2.0
  if {$pipe eq "u_pipe0"} {
    set start [expr {$core_left + $outer + $span}]
    set direction -1
  } else {
    set start [expr {$core_right - $outer - $span}]
    set direction 1
  }
  set pitch [expr {$span / max(1, $last_stage)}]
  set placed 0
  for {set level 1} {$level <= $last_stage} {incr level} {
    if {![info exists members($level)]} {
      continue
    }
    set column [lsort -index 0 $members($level)]
    set x [expr {$start + $direction * ($level - 0.5) * $pitch}]
    set count [llength $column]
    set usable [llength $row_bottoms]
    set per_column [expr {min($count, $usable)}]
    set index 0
    foreach entry $column {
      set inst [lindex $entry 1]
      set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
      set subcolumn [expr {$index / $per_column}]
      set row_index [expr {int(($index % $per_column) * double($usable) / $per_column)}]
      set row_bottom [lindex $row_bottoms $row_index]
      set column_x [expr {$x + $direction * $subcolumn * ($largest_register + 0.108)}]
      set segment ""
      foreach candidate_segment $segments($row_bottom) {
        lassign $candidate_segment row_left row_right
        if {$column_x >= $row_left + 0.5 && $column_x + $width <= $row_right - 0.5} {
          set segment $candidate_segment
        }
      }
      if {$segment eq ""} {
        incr index
        continue
      }
      lassign $segment row_left row_right row_orient
      set site_x [free_site $row_index $column_x $largest_register occupied]
      if {$site_x eq "" || $site_x < $row_left || $site_x + $width > $row_right} {
        incr index
        continue
      }
      $inst setOrient $row_orient
      $inst setLocation [ord::microns_to_dbu $site_x] [ord::microns_to_dbu $row_bottom]
      $inst setPlacementStatus FIRM
      puts $record [format "%s %.3f %.3f %s %d" [$inst getName] $site_x $row_bottom $pipe $level]
      incr placed
      incr index
    }
  }
  incr placed_total $placed
  set members_total 0
  foreach level [array names members] {
    incr members_total [llength $members($level)]
  }
  puts [format "Slices: %s, %d stages over %.1f um, %d of %d slice registers placed (%d in the units)" \
    $pipe $last_stage $span $placed $members_total [llength $unit_registers]]
}
close $record
puts "Slices: $placed_total registers fixed at their sites, recorded in slice_sites.txt"
