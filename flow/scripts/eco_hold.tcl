# Hold round after the ECO's routing

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_SCRIPTS)/eco_steps.tcl
source $::env(FLOW_SCRIPTS)/clock_freeze.tcl
eco_read_timing $::env(ECO_SPEF) "routed, before the hold round"

# Repair hold again on the extracted block, because the ECO's first repair works on the base database's parasitics and the whole block is routed again after it.
# Cells on short paths are first swapped to their slower flavour, which changes no wire; a swap must leave 30 ps of setup slack on every path through the cell and an output slew under 160 ps, half the data slew limit.
# Buffers are added only if an endpoint still holds by less than the trigger, and then every endpoint under the margin is repaired and the whole block is routed again from its guides, as in the ECO's first routing.
# Routing only the nets of new and changed cells did not converge on this block (run full_11_signoff): the router found about 600 spacing violations on M1 and M2 in its first pass, ripped up untouched nets in the second and third, and stopped there three times with DRT-1231 on untouched scan pins, with 1,227 violations after the second start.
set margin $::env(ECO_ROUTED_HOLD_MARGIN)
set trigger [expr {[info exists ::env(ECO_ROUTED_HOLD_TRIGGER)] ? $::env(ECO_ROUTED_HOLD_TRIGGER) : 2}]
clock_freeze 1
eco_swap_hold $margin 30 160
set short [llength [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $trigger]]
puts "ECO: $short endpoints hold by less than $trigger ps after the swaps"
if {$short > 0} {
  eco_note_cells
  remove_fillers
  global_route -start_incremental
  repair_timing -hold -hold_margin $margin -verbose
  eco_mend_hold $margin
  clock_freeze 0
  eco_legalize
  set changed [eco_changed_cells]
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
  puts "ECO: hold round, [llength $changed] new or changed cells; wires of $stripped nets stripped for rerouting from their guides"
  global_route -end_incremental
  # A pin without an access point (DRT-1231) stopped the router of an earlier, partial hold round; if it stops this one, the net of that pin is stripped again and the block routed again.
  # The router's error gives Tcl only its message ID, so the pins are read from the router's log, which is kept in a string as it is printed. Pin names there are as the database holds them, with their escapes.
  for {set attempt 1} {[llength $changed] > 0} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {eco_route 6_0_eco_hold_drc.rpt} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [lsort -unique [regexp -all -inline -line {Pin \S+ does not have access point} $route_log]]
    if {$attempt > 5 || [llength $pins] == 0} {
      error $message
    }
    set stripped {}
    foreach line $pins {
      regexp {Pin (\S+) does not have access point} $line -> pin
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "$message: $pin is on no net"
      }
      set net [$iterm getNet]
      if {[dict exists $stripped [$net getName]]} {
        continue
      }
      if {[$net getWire] eq "NULL"} {
        error "$message: the net of $pin has no wires to strip"
      }
      puts "ECO: DRT-1231 at $pin, stripping [$net getName] and routing again"
      odb::dbWire_destroy [$net getWire]
      dict set stripped [$net getName] 1
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  puts "ECO: after the hold round, on global-route parasitics (the final report extracts the block again)"
  estimate_parasitics -global_routing
} else {
  clock_freeze 0
  puts "ECO: after the hold round, on the extracted parasitics, which the swaps leave as they are"
}
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
