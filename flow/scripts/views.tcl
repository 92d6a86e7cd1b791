# Timing view and abstract of the final block, one corner a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

# Read the functional constraints as built, without the input drive
set ::timing_views 1
set ::clock_tree_built 1
source $::env(CONSTRAINTS_DIR)/earwig_vpf_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# Write the model of this corner, with the source latency left to the parent
set corner $::env(CORNERS)
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(VIEWS_DIR)/earwig_vpf_$corner.lib
puts "Views: timing model at the $corner corner written"

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/earwig_vpf.lef
  write_verilog $::env(VIEWS_DIR)/earwig_vpf.v
  puts "Views: abstract and netlist written"
}
