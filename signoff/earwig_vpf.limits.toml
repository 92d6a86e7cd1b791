# Earwig-VPF sign-off limits

kind = "block"
kit = "asap7"
# Twice the planned size of about 103,000 cells at 12 segments
cells = 206000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0

# Core clock, 1.125 GHz at SS, 0.63 V, 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

# Fabric clock, 400 MHz, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.027]

# Scan shift, 100 MHz on both clock pins
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# AXI4 read master, fabric abuts the north edge
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# Pixel outputs to the compositor
[[timing.port]]
name = ["pix0_*", "pix1_*"]
modes = ["func"]
output_ns = [0.0, 0.40]

# Frame timing from the display timing generator
[[timing.port]]
name = ["ft_*"]
modes = ["func"]
input_ns = [0.0, 0.40]

# AHB-Lite slave and interrupt, on hclk
[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Drive and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Each pipe sustains one pixel per core cycle
[[goal]]
figure = "bench_pixels_per_cycle"
min = 1.0

# Every pixel leaves at most 34 cycles after the earliest RRB read that fed it
[[goal]]
figure = "bench_max_pixel_latency_cycles"
max = 34

# Outline 5:1, long edges north and south
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 4.95
max = 5.05

# Outline of the frozen netlist at 53% starting utilization, 406.35 x 81.27 um
[[goal]]
figure = "die_area_um2"
min = 32900
max = 33100
