PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(PROJECT_ROOT)/flow/agnel_wb
COMMON_FLOW := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME = agnel_wb
export DESIGN_NICKNAME = agnel_wb
export PLATFORM = asap7
export WORK_HOME ?= $(PROJECT_ROOT)/build/flow

# synthesis, with the tile as a hardened macro
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/rtl/, \
	wb_pkg.sv \
	wb_clock_gate.sv \
	wb_pixel_register.sv \
	wb_cfg.sv \
	wb_mbist.sv \
	wb_band_ram.sv \
	wb_band.sv \
	wb_ingress.sv \
	wb_bookkeep.sv \
	wb_read_seq.sv \
	wb_bcast.sv \
	agnel_wb.sv)
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# the flow reads scan_en free, so that shift paths get hold repair
export SDC_FILE = $(TOP_FLOW)/flow.sdc
export FLOW_SDC = $(TOP_FLOW)/flow.sdc

# macros: the hardened tile and the band register files
export TILE_VIEWS ?= $(PROJECT_ROOT)/build/wb_tile
BAND_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
BAND_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(BAND_LEF) $(TILE_VIEWS)/wb_tile.lef
# The tile's views carry the input slew limit of the cells behind its ports (make top-tile-limit-views),
# so that every repair of the top sees it at the tile's row inputs.
TILE_LIBS = $(TILE_VIEWS)/limits/wb_tile
export ADDITIONAL_LIBS = $(BAND_LIB) $(TILE_LIBS)_slow.lib
export ADDITIONAL_GDS = $(wildcard $(TILE_VIEWS)/final.gds)
export GDS_ALLOW_EMPTY = fakeregfile.*

# timing corners for repair, each with the macros' views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BAND_LIB) $(TILE_LIBS)_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BAND_LIB) $(TILE_LIBS)_fast.lib

# floorplan: die, rows, tiles, band macros and pins come from the floorplan script
TOP_PLAN := $(WORK_HOME)/plan/agnel_wb
export FLOORPLAN_DEF = $(TOP_PLAN)/floorplan.def
export TOP_GRID_TCL = $(TOP_PLAN)/grid.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/channel_straps.tcl

# Synthesis buffer trees group bits by name, not by place: one put bit 0 of the ingress registers with
# pixel 5's bits, 530 um from its pin. The floorplan removes them, and placement buffers by location.
export REMOVE_ABC_BUFFERS = 1

# rows stop 1.08 um beside the band macros for pin access, and run up to the tiles' south edge
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0

# scan: the tiles bring their own chains, the top stitches 32 to 35 on clk and 36 on cfg_clk
export SCAN_ENABLE = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAINS = clk:32-35 cfg_clk:36
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/scan_stitch.tcl

# placement: the top's cells fill a few percent of the free core, so they gather round their nets
export PLACE_DENSITY = 0.55

# routing: M8 and M9 carry only supplies
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Hold is repaired on estimated parasitics, and the routed hold slack came out up to 30 ps lower at SS
# than the 10 ps margin that the fourth run repaired to, so the margin covers that loss.
export HOLD_SLACK_MARGIN = 25

# slew and capacitance repaired at SS with room for the fast corner, where some wide buffers give slower edges
export SLEW_MARGIN = 15
export CAP_MARGIN = 10
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW)/clock_before.tcl
export POST_CTS_TCL = $(TOP_FLOW)/clock_after.tcl

# the registers' clock pin slew limit at TT, which the tree hook holds at SS
export CLOCK_PIN_SLEW = 60

# slew once more after the global route stage's timing repair
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/slew_repair.tcl

# the platform gives M8 and M9 no resistance
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl
