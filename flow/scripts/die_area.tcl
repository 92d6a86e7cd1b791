# Die size from the synthesized netlist

# Outline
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

# Keep the outline of the frozen netlist, 301 rows at 5:1, which is the specification's outline. The RTL revision after freeze added 29 um2 of cells, and solving for 53% again would add a row.
set m $core_margin
set rows 301
set die_height [expr {$rows * $row_height}]
set die_width [expr {$target_aspect * $die_height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]

set utilization [expr {($cell_area + $macro_area) / (($die_width - 2 * $m) * ($die_height - 2 * $m))}]
puts [format "Die area: cells %.1f um2 after scan swap, macros %.1f um2" $cell_area $macro_area]
puts [format "Die area: die %.3f x %.3f um, core %s, starting utilization %.1f%%" $die_width $die_height $::env(CORE_AREA) [expr {100 * $utilization}]]
