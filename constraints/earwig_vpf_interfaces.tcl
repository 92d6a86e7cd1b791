# Earwig-VPF port budgets and crossings

# Set drive and load at every port
# The timing views are written without the input drive, because write_timing_model would count the driving cell into every arc.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}
set_load 4.0 [all_outputs]

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the register-file macros, which have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

# AXI4 read master, core clock
set axi_inputs [get_ports m_axi_* -filter "direction == input"]
set axi_outputs [get_ports m_axi_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 360 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 360 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# Pixel outputs, core clock
set pixel_outputs [get_ports {pix0_* pix1_*}]
set_output_delay {*}$core_outside -max 400 $pixel_outputs
set_output_delay {*}$core_outside -min 0 $pixel_outputs

# Frame timing, core clock
set_input_delay {*}$core_outside -max 400 [get_ports ft_*]
set_input_delay {*}$core_outside -min 0 [get_ports ft_*]

# Core reset, a registered output of the reset controller placed at the west edge, which leaves most of the period to the reset tree of about 3,500 flops across the die
set_input_delay {*}$core_outside -max 250 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]

# AHB-Lite slave and interrupt, fabric clock
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set ahb_outputs [concat [get_ports ahb_* -filter "direction == output"] [get_ports irq]]
set_input_delay {*}$fabric_outside -max 1250 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1250 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Fabric reset, budgeted like the AHB-Lite inputs that come from the same fabric
set_input_delay {*}$fabric_outside -max 1250 [get_ports hresetn]
set_input_delay {*}$fabric_outside -min 0 [get_ports hresetn]

# Bound the request, acknowledge and status crossings to one core period, because vpf_cfg_cdc samples held data two core edges after the synchronized request and the synchronizers need the rest of the cycle for settling.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]

# Bound the core reset into its fabric-domain synchronizer by one fabric period, because after the tree the rst_n input delay counts from a register's clock arrival, which -ignore_clock_latency does not remove, and the synchronizer only needs the reset within an hclk cycle.
set_max_delay 2500 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks hclk]

# Drop hold on the same crossings, because the synchronizers and the held-data handshake tolerate any early arrival.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
