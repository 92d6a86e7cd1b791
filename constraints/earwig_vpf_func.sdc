# Earwig-VPF functional mode

# Create core and fabric clocks
create_clock -name clk -period 888.8 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] earwig_vpf_interfaces.tcl]
source [file join [file dirname [info script]] earwig_vpf_scan_ports.tcl]
