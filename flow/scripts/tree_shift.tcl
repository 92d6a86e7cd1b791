# Slack shift from the tree stage to global routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_tree.odb 3_place.sdc
set ::clock_tree_built 1
source $::env(CONSTRAINTS_DIR)/earwig_vpf_flow.sdc
set_propagated_clock [all_clocks]
set out $::env(TREE_SHIFT_OUT)

# Write the setup and hold slack of every register data pin, one line each
proc write_slacks {path} {
  set file [open $path w]
  set count 0
  foreach pin [all_registers -data_pins] {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts $file "[get_full_name $pin] $setup $hold"
    incr count
  }
  close $file
  if {$count < 10000} {
    error "tree_shift: only $count timing check pins found in the tree database"
  }
  puts "tree_shift: $count check pins written to $path"
}

# Time the tree with placement parasitics, as its repair does
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_slacks $out/placement.txt

# Route globally as the flow's global route stage does, and time again
source $::env(FLOW_SCRIPTS)/global_route_pre.tcl
pin_access
global_route -congestion_report_file $out/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_slacks $out/global_route.txt
