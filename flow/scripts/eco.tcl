# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

source $::env(FLOW_SCRIPTS)/eco_steps.tcl
eco_read_timing $::env(ECO_SPEF) "before repair"
eco_note_cells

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
eco_legalize
set changed [llength [eco_changed_cells]]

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
eco_route 6_0_eco_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Extraction changes the wires in the database, so the routed block is written before it and extracted in a session of its own
write_db $::env(RESULTS_DIR)/6_0_eco_routed.odb
