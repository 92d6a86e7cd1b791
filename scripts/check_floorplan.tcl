# Floorplan and scan settings check

# Run as: FLOORPLAN_ODB=placed.odb FLOORPLAN_SETTINGS=flow/config.mk openroad -exit scripts/check_floorplan.tcl
set odb_file $::env(FLOORPLAN_ODB)
set settings_file $::env(FLOORPLAN_SETTINGS)
set failures 0
set checked 0

proc check {condition message} {
  global failures checked
  incr checked
  if {![uplevel 1 [list expr $condition]]} {
    puts "FAIL: $message"
    incr failures
  }
}

# Targets of the floorplan
set target_utilization 53.0
set utilization_tolerance 1.5
set target_aspect 5.0
set aspect_tolerance 0.05
set signal_layers {M2 M3 M4 M5 M6 M7}
set supply_pin_layers {M8 M9}
set chain_count 16
set slice_tolerance 1.5
set slice_share 98.0
set fabric_chain 15

# Read the flow's settings
puts "Floorplan check: settings from $settings_file"
array set setting {}
set stream [open $settings_file]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*export\s+([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    set setting($name) $value
  }
}
close $stream
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
  check {[info exists setting($name)] && $setting($name) in $signal_layers} "$name must be one of $signal_layers"
}
check {[info exists setting(MIN_ROUTING_LAYER)] && $setting(MIN_ROUTING_LAYER) eq "M2"} "signal routing must start at M2"
check {[info exists setting(MAX_ROUTING_LAYER)] && $setting(MAX_ROUTING_LAYER) eq "M7"} "signal routing must end at M7"
foreach name {PRE_FLOORPLAN_TCL FOOTPRINT_TCL POST_FLOORPLAN_TCL MACRO_PLACEMENT_TCL PDN_TCL PRE_GLOBAL_PLACE_TCL POST_GLOBAL_PLACE_TCL} {
  check {[info exists setting($name)] && [string match {$(FLOW_SCRIPTS)/*} $setting($name)]} "$name must name one of the project's flow scripts"
}
foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  check {[info exists setting($name)] && [string is double -strict $setting($name)] && $setting($name) > 0} "$name must keep rows off the macros"
}

# Read the placed design
puts "Floorplan check: design from $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [ord::dbu_to_microns $value]
}
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Check the outline and the starting utilization
set aspect [expr {$die_width / $die_height}]
check {abs($aspect - $target_aspect) <= $aspect_tolerance} [format "die aspect %.3f, expected %.2f" $aspect $target_aspect]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "Floorplan check: die %.2f x %.2f um, utilization %.1f%%" $die_width $die_height $utilization]
check {abs($utilization - $target_utilization) <= $utilization_tolerance} [format "utilization %.1f%%, expected %.1f%%" $utilization $target_utilization]

# Check the macro row: flush with the south core edge, pipe 0 west of centre, pairs facing across a channel
set centre [expr {[um [$die xMin]] + $die_width / 2}]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
check {[llength $macros] == 10} "expected 10 macros, found [llength $macros]"
set row {}
foreach inst $macros {
  set box [$inst getBBox]
  check {[$box yMin] >= [$core yMin] && [um [expr {[$box yMin] - [$core yMin]}]] < $row_height} "macro [$inst getName] is not flush with the south core edge"
  set middle [expr {[um [expr {[$box xMin] + [$box xMax]}]] / 2}]
  if {[string match *u_pipe0* [$inst getName]]} {
    check {$middle < $centre} "macro [$inst getName] of pipe 0 lies east of centre"
  } else {
    check {$middle > $centre} "macro [$inst getName] of pipe 1 lies west of centre"
  }
  lappend row [list [um [$box xMin]] [um [$box xMax]] [$inst getOrient] [$inst getName]]
}
set row [lsort -real -index 0 $row]
set previous ""
set channels {}
foreach entry $row {
  lassign $entry left right orientation name
  check {$orientation in {R0 MY}} "macro $name has orientation $orientation"
  if {[string match *u_histogram* $name]} {
    set expected [expr {[string match *u_pipe0* $name] ? "R0" : "MY"}]
    check {$orientation eq $expected} "histogram $name must face its own pipe ($expected)"
  }
  if {$previous ne ""} {
    lassign $previous previous_left previous_right previous_orientation previous_name
    set gap [expr {$left - $previous_right}]
    if {$previous_orientation eq "MY" && $orientation eq "R0"} {
      lappend channels [list $previous_right $left]
      check {$gap >= 14.0} [format "pin channel between %s and %s is %.2f um" $previous_name $name $gap]
    } else {
      check {abs($gap) < 0.01} [format "macros %s and %s, back to back, leave a %.2f um gap" $previous_name $name $gap]
    }
  }
  set previous $entry
}
check {[llength $channels] == 4} "expected 4 pin channels, found [llength $channels]"

# Check the keep-outs: a partial blockage in every channel and no row within the halo of a macro
foreach span $channels {
  lassign $span left right
  set found 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {abs([um [$box xMin]] - $left) < 0.01 && abs([um [$box xMax]] - $right) < 0.01 && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
      set found 1
    }
  }
  check {$found} [format "no partial placement blockage in the channel at %.2f um" $left]
}
set halo_x [ord::microns_to_dbu $setting(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $setting(MACRO_ROWS_HALO_Y)]
set crowded 0
foreach row_object [$block getRows] {
  set box [$row_object getBBox]
  foreach inst $macros {
    set macro_box [$inst getBBox]
    if {[$box xMin] < [$macro_box xMax] + $halo_x && [$box xMax] > [$macro_box xMin] - $halo_x &&
        [$box yMin] < [$macro_box yMax] + $halo_y && [$box yMax] > [$macro_box yMin] - $halo_y} {
      incr crowded
    }
  }
}
check {$crowded == 0} "$crowded rows reach into a macro halo"

# Check the pin sides and layers
set axi_left [expr {$die_width / 3}]
set axi_right [expr {2 * $die_width / 3}]
set sides {north 0 south 0 west 0 east 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        check {[[$box getTechLayer] getName] in $supply_pin_layers} "supply pin $name on [[$box getTechLayer] getName]"
      }
    }
    continue
  }
  if {![llength $pins]} {
    check 0 "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  check {$layer in $signal_layers} "port $name on $layer"
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$y >= $die_height - 0.2} {
    set side north
  } elseif {$y <= 0.2} {
    set side south
  } elseif {$x <= 0.2} {
    set side west
  } elseif {$x >= $die_width - 0.2} {
    set side east
  } else {
    set side inside
  }
  dict incr sides $side
  if {[string match m_axi_* $name]} {
    check {$side eq "north" && $x >= $axi_left && $x <= $axi_right} "AXI port $name is not on the middle third of the north edge"
  } elseif {[string match pix0_* $name]} {
    check {$side eq "south" && $x < $centre} "pixel port $name is not at the west end of the south edge"
  } elseif {[string match pix1_* $name]} {
    check {$side eq "south" && $x > $centre} "pixel port $name is not at the east end of the south edge"
  } else {
    check {$side eq "west"} "port $name is on the $side edge, expected west"
  }
}
check {[dict get $sides east] == 0} "[dict get $sides east] ports on the east edge"
puts "Floorplan check: pins $sides"

# Trace the scan chains from scan_in to scan_out
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

array set on_chain {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
  if {[string match DFF* [[$inst getMaster] getName]]} {
    check 0 "register [$inst getName] is not a scan flop"
  }
}
# Find the scan inputs and scan outputs that a net reaches, through the buffers and inverters of repair
proc chain_loads {net} {
  set inputs {}
  set ports {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        lappend ports [$bterm getName]
      }
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend inputs $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set nets $next
  }
  return [list $inputs $ports]
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set last ""
  set domains {}
  set ends_at_port 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    lassign [chain_loads $net] inputs ports
    if {"scan_out\[$chain\]" in $ports} {
      set ends_at_port 1
    }
    if {[llength $inputs] != 1} {
      check {[llength $inputs] == 0} "chain $chain branches to [llength $inputs] scan inputs after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    set inst [lindex $inputs 0]
    if {[info exists on_chain([$inst getId])]} {
      check 0 "[$inst getName] lies on two chains"
      break
    }
    set on_chain([$inst getId]) $chain
    dict incr domains [clock_port_of [$inst findITerm CLK]]
    set last $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  check {$length > 0 && $ends_at_port} "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
  set expected [expr {$chain == $fabric_chain ? "hclk" : "clk"}]
  check {[dict keys $domains] eq [list $expected]} "chain $chain mixes or misses its domain: $domains"
  if {$last ne ""} {
    check {![string match *sync?stage1* [$last getName]]} "chain $chain ends on synchronizer stage [$last getName]"
  }
  puts "Floorplan check: chain $chain, $length flops, $domains"
}
check {[array size on_chain] == $scan_flops} "[expr {$scan_flops - [array size on_chain]}] scan flops are on no chain"

# Hold the slice registers to their recorded sites
set sites_file [file join [file dirname $odb_file] slice_sites.txt]
check {[file exists $sites_file]} "no slice site record beside the design ($sites_file)"
if {[file exists $sites_file]} {
  set stream [open $sites_file]
  set recorded 0
  set kept 0
  foreach line [split [read $stream] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign [split $line " "] name site_x site_y
    incr recorded
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {hypot([um $x] - $site_x, [um $y] - $site_y) <= $slice_tolerance} {
      incr kept
    }
  }
  close $stream
  set kept_share [expr {$recorded ? 100.0 * $kept / $recorded : 0.0}]
  puts [format "Floorplan check: %d of %d slice registers within %.1f um of their sites (%.1f%%)" $kept $recorded $slice_tolerance $kept_share]
  check {$recorded > 0 && $kept_share >= $slice_share} [format "only %.1f%% of the slice registers stay on their sites" $kept_share]
}

puts "Floorplan check: $checked checks, $failures failed"
if {$failures} {
  puts "FLOORPLAN CHECK FAIL"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
