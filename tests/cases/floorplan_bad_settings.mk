# Floorplan settings that the check must reject

# Routing into the supply layers and pins on M8
export MIN_ROUTING_LAYER = M1
export MAX_ROUTING_LAYER = M9
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M8
export IO_PLACER_V = M5

# Stock floorplan, no project hooks
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PLATFORM_DIR)/openRoad/pdn/grid_strategy-M1-M2-M5-M6.tcl
