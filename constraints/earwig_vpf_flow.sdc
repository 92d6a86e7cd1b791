# Earwig-VPF implementation constraints

# Create core and fabric clocks
create_clock -name clk -period 888.8 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Read the shared budgets from the checkout, because the flow reads a copy of this file
source $::env(CONSTRAINTS_DIR)/earwig_vpf_interfaces.tcl
source $::env(CONSTRAINTS_DIR)/earwig_vpf_scan_ports.tcl

# Leave scan enable and scan mode free so that shift paths get hold repair. The sign-off modes hold both by case analysis.
set_input_delay {*}$core_outside -max 444 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_mode}]

# Give scan enable and scan mode one shift period for setup in both domains, because they change only between shift and capture at the 10 ns shift rate. Their hold checks stay.
set_max_delay 10000 -from [get_ports {scan_en scan_mode}]

# Limit data fanout to 32 so that repair splits wide load clusters. Above 32 loads the slew at global route ran up to 2.06 times the placement estimate (one 57-load net in u_cfg_cdc from 134 to 276 ps), and at most 1.39 times below it.
set_max_fanout 32 [current_design]
