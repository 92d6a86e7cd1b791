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
