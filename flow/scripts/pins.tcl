# Pin placement by interface

# Spread pins evenly between two points of one edge, on the layer's tracks
proc place_edge_pins {names edge from to layer_name} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_right [ord::dbu_to_microns [$die xMax]]
  set die_top [ord::dbu_to_microns [$die yMax]]
  set step [expr {($to - $from) / $count}]
  if {$step < 0.096} {
    utl::error FLW 1 "Pins: $count pins do not fit on the $edge edge between $from and $to um."
  }
  if {$edge eq "north" || $edge eq "south"} {
    set offset 0.012
    set size {0.024 0.192}
  } else {
    set offset 0.012
    set size {0.192 0.024}
  }
  set index 0
  foreach name $names {
    set position [expr {$from + ($index + 0.5) * $step}]
    set position [expr {$offset + 0.048 * round(($position - $offset) / 0.048)}]
    switch $edge {
      north {set location [list $position $die_top]}
      south {set location [list $position 0]}
      west {set location [list 0 $position]}
      east {set location [list $die_right $position]}
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Collect port names in declaration order
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Order bus bits by index
proc bit_order {names} {
  return [lsort -command compare_bits $names]
}

proc compare_bits {left right} {
  regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $left -> left_base left_bit
  regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $right -> right_base right_bit
  if {$left_base ne $right_base} {
    return [string compare $left_base $right_base]
  }
  if {$left_bit eq ""} {set left_bit -1}
  if {$right_bit eq ""} {set right_bit -1}
  return [expr {$left_bit - $right_bit}]
}

# Pins are fixed, so that the flow's own pin placer keeps them. Its notes on snapping each pin inside the die are not needed.
suppress_message PPL 70
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Place AXI pins on the north edge over the middle third
set axi_request [bit_order [ports_matching {m_axi_ar*}]]
set axi_return [bit_order [ports_matching {m_axi_r[a-z]*}]]
place_edge_pins [concat $axi_request $axi_return] north [expr {$die_width / 3}] [expr {2 * $die_width / 3}] M5

# Place pixel pins on the south edge, pipe 0 at the west end and pipe 1 mirrored at the east end
set pixel_span [expr {0.08 * $die_width}]
set pixel0 [bit_order [ports_matching {pix0_*}]]
set pixel1 [lreverse [bit_order [ports_matching {pix1_*}]]]
place_edge_pins $pixel0 south 2.0 [expr {2.0 + $pixel_span}] M5
place_edge_pins $pixel1 south [expr {$die_width - 2.0 - $pixel_span}] [expr {$die_width - 2.0}] M5

# Place fabric, frame timing, clock, reset and scan pins on the west edge, north to south
set west [concat \
  [bit_order [ports_matching {ahb_*}]] [ports_matching {irq hclk hresetn}] \
  [ports_matching {clk rst_n}] [bit_order [ports_matching {ft_*}]] \
  [ports_matching {scan_en scan_mode}] [bit_order [ports_matching {scan_in*}]] [bit_order [ports_matching {scan_out*}]]]
place_edge_pins [lreverse $west] west 1.0 [expr {$die_height - 1.0}] M4

unsuppress_message PPL 70

# Check that every signal port is placed and that the east edge is empty
set placed [concat $axi_request $axi_return $pixel0 $pixel1 $west]
set missing {}
foreach name [ports_matching {*}] {
  if {$name ni $placed} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  utl::error FLW 2 "Pins: no edge assigned to [join $missing { }]."
}
puts "Pins: [llength $axi_request] + [llength $axi_return] AXI north, [llength $pixel0] + [llength $pixel1] pixel south, [llength $west] west"
