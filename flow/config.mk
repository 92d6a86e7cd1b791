# Earwig-VPF flow settings

# Design
export PLATFORM = asap7
export DESIGN_NAME = earwig_vpf
export DESIGN_NICKNAME = earwig_vpf
export PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints
export RTL_DIR ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE = $(CONSTRAINTS_DIR)/earwig_vpf_flow.sdc

# Register-file macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners, with the macro view in both
# The RVT buffer library is read for the ports' driving cell alone, and the Makefile keeps its cells out of use.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# Synthesis
# LVT comes first so that flops, clock buffers and ties are LVT.
export ASAP7_USE_VT = LVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE :=
export TIE_SEPARATION = 0
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_names.tcl

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/die_area.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_SCRIPTS)/power_grid.tcl
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/slices.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/channels.tcl
export PLACE_DENSITY = 0.62

# Repair
# The margins come from make tree-shift on the saved tree of run full_03_third_pass: from placement to global-route parasitics, the 1,130 setup endpoints within 50 ps lost 31.9 ps at the median and 45.0 ps at the 90th percentile, and the 23,433 hold endpoints within 50 ps lost 4.1 ps at the 99th percentile. Run full_02_second_pass gained 7 ps of setup and lost 5 ps of hold from global route to the extracted layout. The ECO takes the tail.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 40
# Repair the edges to 30% inside the 320 ps limit. On run full_04_release five data pins passed repair on placement parasitics and broke the limit at SS once routed: a scan input reached over the die from pipe 0 to the curve generator (256.5 ps estimated after the tree, 348.3 ps extracted), the test enable of a clock gate at the end of a 52-load buffer (277.8 against 338.7 ps) and the flop output that drives that scan hop (243.6 against 333.3 ps). The extracted edges were 1.22 to 1.37 times the estimates.
export SLEW_MARGIN = 30

# Clock tree
# The register-file clocks come off the tree before it is built and go back on a register leaf after it. Repair runs in the post hook, once the constraints have been read again against the built tree.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Buffer tree branches every 40 um. Unbuffered branches of up to 100 um gave the far leaves a slow edge, and the late registers cost hold buffers.
export CTS_BUF_DISTANCE = 40

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_pre.tcl
# Repair at global route ends in DRT-9419 at detailed route on this platform, so timing is closed after the tree.
export SKIP_INCREMENTAL_REPAIR = 1

# Final report
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_corners.tcl
