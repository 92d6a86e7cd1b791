# Register-file row against the south edge

# Sort the macros by pipe and by buffer
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend macros $inst
  }
}
if {[llength $macros] != 10} {
  utl::error FLW 10 "Macros: expected 10 fakeregfile_128x64, found [llength $macros]."
}

proc macros_of {macros pipe unit} {
  set found {}
  foreach inst $macros {
    set name [$inst getName]
    if {[string match "*u_pipe${pipe}?${unit}?*" $name]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Order the row west to east. Each pair shares the channel between its two pin edges, the left macro mirrored so that its pins face east, and each histogram faces its own pipe.
set row {}
foreach {pipe unit} {0 u_histogram 0 u_rrb_luma 0 u_rrb_chroma 1 u_rrb_chroma 1 u_rrb_luma 1 u_histogram} {
  set found [macros_of $macros $pipe $unit]
  set expected [expr {$unit eq "u_histogram" ? 1 : 2}]
  if {[llength $found] != $expected} {
    utl::error FLW 11 "Macros: pipe $pipe $unit has [llength $found] macros, expected $expected."
  }
  if {$unit eq "u_histogram"} {
    lappend row [list [lindex $found 0] [expr {$pipe == 0 ? "R0" : "MY"}] 0]
  } else {
    lappend row [list [lindex $found 0] MY 1] [list [lindex $found 1] R0 0]
  }
}

# Size the pin channels for 14 um rows between the row halos, which leaves room for hold buffers at the pins
set site 0.054
set channel [expr {$site * ceil((14.0 + 2 * $::env(MACRO_ROWS_HALO_X)) / $site)}]
set macro_width [ord::dbu_to_microns [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[[lindex $macros 0] getMaster] getHeight]]
set row_width [expr {10 * $macro_width + 4 * $channel}]

# Centre the row on the die and keep it flush with the core's south edge, so that no short rows lie beneath it
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# Lift the row onto the first height that centres the macro pins on M4 tracks, less than one track above the core edge
set tech [[ord::get_db] getTech]
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] track_origin track_count track_step
foreach mterm [[[lindex $macros 0] getMaster] getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    break
  }
}
set pin_centre [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set track_origin [ord::dbu_to_microns $track_origin]
set track_step [ord::dbu_to_microns $track_step]
set row_bottom [expr {$track_origin - $pin_centre + $track_step * ceil(($core_bottom + $pin_centre - $track_origin) / $track_step)}]
set x [expr {$core_left + $site * round((($core_right - $core_left - $row_width) / 2) / $site)}]
set channels {}
foreach entry $row {
  lassign $entry inst orientation channel_follows
  place_macro -macro_name [$inst getName] -location [list $x $row_bottom] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "Macros: %-48s %s at %.3f %.3f" [$inst getName] $orientation $x $row_bottom]
  set x [expr {$x + $macro_width}]
  if {$channel_follows} {
    lappend channels [list $x [expr {$x + $channel}]]
    set x [expr {$x + $channel}]
  }
}

# Keep the channels at most half full during placement, so that hold buffers still fit at the pins after repair
foreach span $channels {
  lassign $span left right
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $left] [ord::microns_to_dbu $core_bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu [expr {$row_bottom + $macro_height}]]]
  $blockage setMaxDensity 50
  puts [format "Macros: channel %.3f to %.3f um, placement density at most 50%%" $left $right]
}
