include = "signoff/earwig_vpf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/earwig_vpf/base/1_2_yosys.v"
odb = "build/flow/results/asap7/earwig_vpf/base/6_final.odb"
gds = "build/flow/results/asap7/earwig_vpf/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/earwig_vpf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/earwig_vpf_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.sv"]

# Resets, timed as inputs of their own clocks
[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["hresetn"]
input_ns = [0.0, 1.25]

# Scan ports, 40% of the core period in every mode
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.3555]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.3555]

# Functional ports while shifting keep their functional budgets
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# AXI attributes that are fixed by the design: 2-beat INCR bursts of 16-byte beats
[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst"]
reason = "every request is a 2-beat INCR burst of 16-byte beats, so ARLEN, ARSIZE and ARBURST never change"

# Scan is swapped and stitched by the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
