# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# Read the constraints as built, with the port budgets on the tree
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Annotate each corner from the extracted parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
puts "ECO: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Note where every cell stands and what it is, so that moved, resized and new cells can be found after repair
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Balance the local clock trees, then repair slew and capacitance, hold and setup, on the routed parasitics
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_SCRIPTS)/eco_clock_balance.tcl
repair_design -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose

# Legalize only the new, moved and resized cells. Every other cell is locked in place, so that its nets keep their wires.
# A cell that the clock steps moved keeps its master, so its place is compared too: locked, the five leaf buffers that the ECO moved stayed off the site grid and stopped the release run in the placement check (DPL-0033).
set locked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lrange $before($name) 0 1] eq [list [$inst getLocation] [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
puts "ECO: $locked cells locked for legalization"
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex $before($name) 2]
  }
}
check_placement -verbose

# Strip the wires of every net on a new or moved cell, so that the router draws them again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lrange $before($name) 0 1] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  lappend changed $inst
}

# Strip the nets of the cells beside them in the same row too. A new cell can cover the only access point of a neighbour's pin, and the router then stops on that untouched net (DRT-1231).
set reach [ord::microns_to_dbu 1.0]
set areas {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend areas [list [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
}
set neighbours {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend neighbours $inst
      break
    }
  }
}
puts "ECO: [llength $changed] new or changed cells, [llength $neighbours] cells within 1 um of them in their rows"

set touched {}
foreach inst [concat $changed $neighbours] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
set stripped 0
dict for {name net} $touched {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
  }
}
puts "ECO: wires of $stripped nets stripped for rerouting"

# Route the changed nets and fill the rows again
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Report the result on global-route parasitics of the changed nets
puts "ECO: after repair"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
