# Abstract, pin order and netlists of the routed block

proc views_um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc views_box {block box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [views_um $block $value] }]
}

# Read the parts of a LEF macro that the checks need: size, pins and obstructions
proc views_read_lef {text} {
  set lef [dict create size {} pins {} obs {}]
  set pin ""
  set section ""
  set layer ""
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
    switch -- [lindex $words 0] {
      SIZE { dict set lef size [list [lindex $words 1] [lindex $words 3]] }
      PIN {
        set pin [lindex $words 1]
        set section pin
        dict set lef pins $pin [dict create direction "" use "" shapes {}]
      }
      OBS { set section obs }
      END {
        if {$section eq "pin" && [lindex $words 1] eq $pin} { set section "" }
        if {$section eq "obs" && [llength $words] == 1} { set section "" }
      }
      DIRECTION { if {$section eq "pin"} { dict set lef pins $pin direction [lindex $words 1] } }
      USE { if {$section eq "pin"} { dict set lef pins $pin use [lindex $words 1] } }
      LAYER { set layer [lindex $words 1] }
      RECT {
        set rect [lmap value [lrange $words 1 4] { format %.3f $value }]
        if {$section eq "pin"} {
          dict set lef pins $pin shapes [linsert [dict get $lef pins $pin shapes] end [list $layer $rect]]
        } elseif {$section eq "obs"} {
          set rects [expr {[dict exists $lef obs $layer] ? [dict get $lef obs $layer] : {}}]
          dict set lef obs $layer [linsert $rects end $rect]
        }
      }
    }
  }
  return $lef
}

# Compare a LEF with the routed block: size, every signal pin as placed, the supply straps as pins on M8 and M9, and whole-die obstructions on M1 to M7 alone
proc views_check_lef {text block} {
  set lef [views_read_lef $text]
  set failures {}
  set die [views_box $block [$block getDieArea]]
  set size [list [format %.3f [expr {[lindex $die 2] - [lindex $die 0]}]] [format %.3f [expr {[lindex $die 3] - [lindex $die 1]}]]]
  if {[lmap value [dict get $lef size] { format %.3f $value }] ne $size} {
    lappend failures "size [dict get $lef size], die $size"
  }
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend shapes [list [[$box getTechLayer] getName] [views_box $block $box]] }
    }
    if {![dict exists $lef pins $name]} {
      lappend failures "pin $name missing"
      continue
    }
    dict set found $name 1
    set written [lsort -unique [dict get $lef pins $name shapes]]
    set placed [lsort -unique $shapes]
    set missing [lmap shape $placed { expr {$shape in $written ? [continue] : $shape} }]
    set extra [lmap shape $written { expr {$shape in $placed ? [continue] : $shape} }]
    if {[llength $missing] || [llength $extra]} {
      lappend failures "pin $name lacks [llength $missing] placed shapes ([lindex $missing 0]) and has [llength $extra] others ([lindex $extra 0])"
    }
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    if {$supply} {
      set layers [lsort -unique [lmap shape $written { lindex $shape 0 }]]
      if {$layers ne {M8 M9}} { lappend failures "supply $name on [join $layers {, }], not on M8 and M9 alone" }
      if {[dict get $lef pins $name use] ne [$bterm getSigType]} { lappend failures "supply $name has USE [dict get $lef pins $name use]" }
    } elseif {[dict get $lef pins $name use] in {POWER GROUND}} {
      lappend failures "signal $name has USE [dict get $lef pins $name use]"
    }
  }
  foreach name [dict keys [dict get $lef pins]] {
    if {![dict exists $found $name]} { lappend failures "pin $name is not in the block" }
  }
  foreach supply {VDD VSS} {
    if {![dict exists $found $supply]} { lappend failures "supply $supply missing" }
  }
  set whole [list [format %.3f 0] [format %.3f 0] {*}$size]
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $lef obs $layer] || $whole ni [dict get $lef obs $layer]} { lappend failures "no obstruction over the die on $layer" }
  }
  foreach layer [dict keys [dict get $lef obs]] {
    if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} { lappend failures "obstruction on $layer" }
  }
  return $failures
}

# Keep the obstructions of the signal layers alone, because the writer also covers the implant layers and the supply layers M8 and M9
proc views_keep_obstructions {text} {
  set kept {}
  set section ""
  set skip 0
  foreach line [split [string trimright $text \n] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} { set section obs }
    if {$section eq "obs" && [lindex $words 0] eq "LAYER"} { set skip [expr {[lindex $words 1] ni {M1 M2 M3 M4 M5 M6 M7}}] }
    if {$section eq "obs" && [lindex $words 0] eq "END"} {
      set section ""
      set skip 0
    }
    if {!$skip} { lappend kept $line }
  }
  return "[join $kept \n]\n"
}

# Pin order: each signal pin with its edge, its place along the edge, its layer and its centre
proc views_pin_order {block} {
  set die [views_box $block [$block getDieArea]]
  lassign $die left bottom right top
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    lassign [views_box $block $box] x0 y0 x1 y1
    set x [format %.3f [expr {($x0 + $x1) / 2}]]
    set y [format %.3f [expr {($y0 + $y1) / 2}]]
    if {$y1 >= $top} {
      set edge north
      set along $x
    } elseif {$y0 <= $bottom} {
      set edge south
      set along $x
    } elseif {$x0 <= $left} {
      set edge west
      set along [expr {$top - $y}]
    } elseif {$x1 >= $right} {
      set edge east
      set along [expr {$top - $y}]
    } else {
      error "views: pin [$bterm getName] is not on the die edge"
    }
    lappend pins [list $edge $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
  }
  set lines {}
  foreach edge {north east south west} {
    set order 0
    foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
      lassign $pin edge along name layer x y
      lappend lines [format "%-6s %4d  %-20s %-3s %9s %8s" $edge [incr order] $name $layer $x $y]
    }
  }
  return $lines
}


# Write the abstract with whole-die obstructions on M1 to M7 and the straps of M8 and M9 as open pins
write_abstract_lef -bloat_occupied_layers $views/check/earwig_vpf_raw.lef
set raw [views_read $views/check/earwig_vpf_raw.lef]
set lef "# Earwig-VPF abstract\n# $generator\n[views_keep_obstructions $raw]"

# Check the abstract against the block
set failures [views_check_lef $lef $block]
if {[llength $failures]} {
  error "views: the abstract does not match the block:\n[join $failures \n]"
}
puts "views: abstract matches the block (size, [llength [$block getBTerms]] pins, straps on M8 and M9, obstructions on M1 to M7)"

# Remove one layer's shapes from a section of a LEF (PIN NAME or OBS), to make bad inputs for the check
proc views_drop_layer {text section layer} {
  set kept {}
  set inside 0
  set skip 0
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    if {$words eq $section} { set inside 1 }
    if {$inside && [lindex $words 0] eq "END" && ([llength $words] == 1 ? $section eq "OBS" : [lindex $words 1] eq [lindex $section 1])} { set inside 0 }
    if {$inside && [lindex $words 0] eq "LAYER"} { set skip [expr {[lindex $words 1] eq $layer}] }
    if {$inside && $skip && [lindex $words 0] in {LAYER RECT}} continue
    lappend kept $line
  }
  return [join $kept \n]
}

# Check that the check rejects an abstract that lacks each part
set signal [lindex [lsearch -all -inline -regexp [lmap bterm [$block getBTerms] { $bterm getName }] {^[a-z_]+$}] 0]
set bpin [lindex [[$block findBTerm $signal] getBPins] 0]
set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
set moved {}
set inside 0
foreach line [split $lef \n] {
  if {[string trim $line] eq "PIN $signal"} { set inside 1 }
  if {[string trim $line] eq "END $signal"} { set inside 0 }
  if {$inside} { set line [string map [list "LAYER $layer " "LAYER M6 "] $line] }
  lappend moved $line
}
set bad [dict create \
  "a wrong size" [regsub {SIZE \S+ BY} $lef {SIZE 400.35 BY}] \
  "pin $signal left out" [regsub "\n  PIN $signal\n.*?\n  END $signal\n" $lef \n] \
  "pin $signal on M6" [join $moved \n] \
  "no M9 strap of VDD" [views_drop_layer $lef "PIN VDD" M9] \
  "no obstruction on M3" [views_drop_layer $lef OBS M3] \
  "the writer's obstructions on every layer" $raw]
dict for {fault text} $bad {
  set found [views_check_lef $text $block]
  if {![llength $found]} { error "views: the abstract check passed a LEF with $fault" }
  puts "views: abstract check rejects a LEF with $fault ([lindex $found 0])"
}
views_write $views/earwig_vpf.lef $lef
puts "views: abstract earwig_vpf.lef written"

# Write the pin order
views_write $views/earwig_vpf_pins.txt [join [concat [list \
  "# Earwig-VPF pin order" \
  "# $generator" \
  "# North and south run west to east, west and east run north to south. x and y are the pin centre in um." \
  "# VDD and VSS are the M8 and M9 straps of the abstract." \
  "# edge  order  pin                  layer     x        y"] [views_pin_order $block]] \n]\n
puts "views: pin order earwig_vpf_pins.txt written"

# Write the netlist without and with the physical cells
set physical [find_physical_only_masters]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
set physical [lsort -unique $physical]
write_verilog -remove_cells $physical $views/earwig_vpf.v
write_verilog -include_pwr_gnd $views/earwig_vpf_physical.v
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} { incr count }
}
set logical [views_read $views/earwig_vpf.v]
set full [views_read $views/earwig_vpf_physical.v]
foreach master $physical {
  if {[string first "$master " $logical] >= 0} { error "views: $master is in the netlist without physical cells" }
}
if {[regexp -all {\m(TAPCELL|FILLER|DECAP)\w+ } $full] < $count} { error "views: the physical netlist holds fewer than the $count physical cells" }
puts "views: netlists earwig_vpf.v and earwig_vpf_physical.v written ($count physical cells in the second)"
