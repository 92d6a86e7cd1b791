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
# Keep repair off the balanced tree (flow/scripts/clock_freeze.tcl)
source $::env(FLOW_SCRIPTS)/clock_freeze.tcl
clock_freeze 1
# Repair slew 10% inside the limit, because the block is routed again afterwards and a net's new wires can be slower than its old ones
repair_design -slew_margin 10 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
clock_freeze 0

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

# Count the new, moved and resized cells
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || [lrange $before($name) 0 1] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr changed
  }
}

# Strip the wires of every signal and clock net and keep their global-route guides, so that the detailed router draws the whole block again from the guides, with those of the changed nets from the incremental global route.
# Stripping only the changed nets and those of their neighbours in the same row stopped the release run's routing in its third iteration with DRT-1231, on a pin of an untouched net (runs/full_04_release.rst). A full routing from the guides met no such stop in any full pass, and took about as long as that partial routing did (about 65 against 45 to 60 minutes).
set stripped 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
  }
}
puts "ECO: $changed new or changed cells; wires of $stripped nets stripped for rerouting from their guides"

# Route the changed nets and fill the rows again
global_route -end_incremental
# The router takes the flow's own arguments (detail_route.tcl of the flow scripts)
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt {*}$route_args -verbose 1
if {![design_is_routed]} {
  utl::error FLW 51 "ECO: the design has unrouted nets after detailed routing."
}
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
