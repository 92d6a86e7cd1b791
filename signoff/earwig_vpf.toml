include = "signoff/earwig_vpf.limits.toml"
design = "design.json"

# About 120,000 placed cells, so every tool gets twice its default time
patience = 2

# The database signed off: the ECO's (make signoff), or with -D result=base the flow's own final database
[vars]
result = "eco"

[files]
synth = "build/flow/results/asap7/earwig_vpf/base/1_2_yosys.v"
odb = "build/flow/results/asap7/earwig_vpf/$result/6_final.odb"
gds = "build/flow/results/asap7/earwig_vpf/$result/6_final.gds"

# Committed hand-off views, written by make views (flow/scripts/views.tcl) from the signed-off database
[[rebuilt]]
committed = "views/earwig_vpf.lef"
built = "build/views/earwig_vpf.lef"

[[rebuilt]]
committed = "views/earwig_vpf_ss.lib"
built = "build/views/earwig_vpf_ss.lib"

[[rebuilt]]
committed = "views/earwig_vpf_ff.lib"
built = "build/views/earwig_vpf_ff.lib"

[[rebuilt]]
committed = "views/earwig_vpf_pins.txt"
built = "build/views/earwig_vpf_pins.txt"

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

# AHB-Lite inputs that a word register slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "only 32-bit accesses at word-aligned addresses are supported, and NONSEQ and SEQ transfers are served alike, so the byte address and the SEQ bit are not used"

# Scan is swapped and stitched by the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# Clock-domain crossings, all inside vpf_cfg_cdc
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.request", "u_cfg_cdc.acknowledge"]
reason = "request and acknowledge of the configuration transfer, each through a two-flop vpf_sync into the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.event_request", "u_cfg_cdc.event_acknowledge"]
reason = "one request and acknowledge pair for each status event, each through a two-flop vpf_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.committed_config[520]"]
reason = "the committed ENABLE bit, a level read back on hclk through a two-flop vpf_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_cfg_cdc.u_core_reset_sync.stage1"]
modes = ["func"]
reason = "the core reset is seen on hclk through a two-flop vpf_sync, which sets CORE_RESET; together with hresetn at power-up it clears the transfer request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.held_config", "u_cfg_cdc.held_quantile"]
to = ["u_cfg_cdc.committed_config", "u_cfg_cdc.committed_quantile"]
reason = "held data, unchanged while the request is up; the committed registers load only through u_committed_gate, which the synchronized request opens"
