# Earwig-VPF scan shift mode

# Create both clocks at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan enable and scan mode on for shifting
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] earwig_vpf_interfaces.tcl]
source [file join [file dirname [info script]] earwig_vpf_scan_ports.tcl]
