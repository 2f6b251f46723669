PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_FLOW := $(PROJECT_ROOT)/flow/wb_tile
COMMON_FLOW := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME = wb_tile
export DESIGN_NICKNAME = wb_tile
export PLATFORM = asap7
export WORK_HOME ?= $(PROJECT_ROOT)/build/flow

# synthesis
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
	wb_pkg.sv \
	wb_clock_gate.sv \
	wb_tile_slots.sv \
	wb_tile_ctrl.sv \
	wb_tile_tap.sv \
	wb_tile_out.sv \
	wb_tile.sv)
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC

# LVT first, so flops and clock buffers are LVT and the SLVT share is left to logic on critical paths
export ASAP7_USE_VT = LVT RVT SLVT

# the flow reads scan_en free, so that shift paths get hold repair
export SDC_FILE = $(TILE_FLOW)/flow.sdc
export FLOW_SDC = $(TILE_FLOW)/flow.sdc

# timing corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan, from the synthesized area
TILE_PLAN := $(WORK_HOME)/plan/wb_tile
-include $(TILE_PLAN)/floorplan.mk
export PIN_PLAN = $(TILE_PLAN)/pins.csv
export IO_CONSTRAINTS = $(TILE_FLOW)/pins.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl

# scan
export SCAN_ENABLE = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAINS = clk:0-3
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/scan_stitch.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# clock tree and repair
# the hold margin (ps) covers what flat timing at the top and extraction add inside the tile
export HOLD_SLACK_MARGIN = 10

# slew and capacitance repaired at SS with room for the fast corner, where some wide buffers give slower edges
export SLEW_MARGIN = 15
export CAP_MARGIN = 10
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW)/repair_after_tree.tcl

# slew once more after the global route stage's timing repair
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/slew_repair.tcl
