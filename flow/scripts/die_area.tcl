# Die size from the synthesized netlist

# Targets of the outline
set target_utilization 0.53
set target_aspect 5.0
set core_margin 1.08
set row_height 0.27

# Sum cell area as it will stand after the scan flops are swapped in
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive flavour]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master ne "NULL"} {
      set area [expr {[ord::dbu_to_microns [$scan_master getWidth]] * [ord::dbu_to_microns [$scan_master getHeight]]}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}

# Solve (5h - 2m)(h - 2m) = core area for the die height h, in whole rows
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set m $core_margin
set a $target_aspect
set height [expr {((2 * $a * $m + 2 * $m) + sqrt(pow(2 * $a * $m + 2 * $m, 2) - 4 * $a * (4 * $m * $m - $core_area))) / (2 * $a)}]
set rows [expr {round($height / $row_height)}]
set die_height [expr {$rows * $row_height}]
set die_width [expr {$a * $die_height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]

set utilization [expr {($cell_area + $macro_area) / (($die_width - 2 * $m) * ($die_height - 2 * $m))}]
puts [format "Die area: cells %.1f um2 after scan swap, macros %.1f um2" $cell_area $macro_area]
puts [format "Die area: die %.3f x %.3f um, core %s, starting utilization %.1f%%" $die_width $die_height $::env(CORE_AREA) [expr {100 * $utilization}]]
