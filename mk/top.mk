# the top, with the tile as a hardened macro
AGNEL_WB_RTL := $(addprefix $(FLOW_ROOT)/rtl/,wb_pkg.sv wb_clock_gate.sv wb_pixel_register.sv wb_cfg.sv wb_mbist.sv wb_band_ram.sv \
	wb_band.sv wb_ingress.sv wb_bookkeep.sv wb_read_seq.sv wb_bcast.sv agnel_wb.sv)
TILE_VIEWS ?= $(FLOW_ROOT)/build/wb_tile
AGNEL_WB_VIEWS := $(addprefix $(TILE_VIEWS)/,wb_tile.lef limits/wb_tile_slow.lib limits/wb_tile_fast.lib)
AGNEL_WB_PLAN := cd $(FLOW_BUILD) && openroad -exit -no_init \
	-python $(FLOW_ROOT)/flow/floorplan/top.py floorplan \
	--odb $(call flow_results,agnel_wb)/1_synth.odb \
	--out $(FLOW_BUILD)/plan/agnel_wb

$(eval $(call flow_design,agnel_wb,$(AGNEL_WB_RTL),$(AGNEL_WB_PLAN),$(FLOW_ROOT)/flow/floorplan/top.py $(AGNEL_WB_VIEWS)))

# the clock hook balances the tile clock pins with the tile's register latency in its slow and fast views
agnel_wb_CTS_INPUTS += $(TILE_VIEWS)/wb_tile_slow.latency $(TILE_VIEWS)/wb_tile_fast.latency

# The tile's views, one corner a session. The top is built on views from the routed tile and its
# extracted parasitics; the early run in CI takes them from the clock tree database.
TILE_VIEW_INPUTS := $(FLOW_ROOT)/flow/agnel_wb/tile_views.tcl $(FLOW_ROOT)/flow/wb_tile/func.sdc

# Input slew budgets of the tile in ps, the first match applying: each view is characterized at them
# and holds them as its pins' slew limits. win_ready comes from a port buffer beside the tile and
# reaches a tile that needs all of its setup, and every other input may take the cells' limit.
TILE_INPUT_SLEWS := win_ready=80 *=320
tile_slew_budgets := $(foreach budget,$(TILE_INPUT_SLEWS),--budget '$(budget)')

# target $(1), folder $(2), tile stage $(3), database $(4), parasitics $(5)
define tile_views
.PHONY: $(1)
$(1): flow-wb_tile-$(3)
	@$$(call flow_stage,wb_tile,$(1),$(FLOW_STAMPS)/wb_tile.$(3).done,$(TILE_VIEW_INPUTS),$(2) $(4) $(5) $(TILE_INPUT_SLEWS)) \
		bash -c 'set -e; mkdir -p $(2); for corner in slow typical fast; do \
		TILE_DATABASE=$(4) TILE_PARASITICS=$(5) TILE_SDC=$(FLOW_ROOT)/flow/wb_tile/func.sdc VIEW_CORNER=$$$$corner \
		VIEW_INPUT_SLEWS="$(TILE_INPUT_SLEWS)" \
		VIEW_DIR=$(2) taskset -c $(FLOW_CPUS) openroad -exit -no_init $(FLOW_ROOT)/flow/agnel_wb/tile_views.tcl; done'
endef

$(eval $(call tile_views,top-tile-views,$(TILE_VIEWS),final,$(call flow_results,wb_tile)/6_final.odb,$(call flow_results,wb_tile)/6_final.spef))
$(eval $(call tile_views,early-tile-views,$(CI_OUT)/wb_tile,cts,$(call flow_results,wb_tile)/4_cts.odb,placement))

# The flow and sign-off read a copy of each view with the input slew limits that write_timing_model
# leaves out, so that they repair and report the slew at the tile's inputs.
define tile_limit_views
.PHONY: $(1)
$(1): $(2)
	mkdir -p $(3)/limits
	for corner in slow typical fast; do \
	  $(PYTHON) $(FLOW_ROOT)/scripts/view_limits.py $(tile_slew_budgets) --cells $$(LEVELS_LIB_DIR)/asap7sc7p5t_SEQ_LVT_$$$$(case $$$$corner in \
	    slow) echo SS;; typical) echo TT;; fast) echo FF;; esac)_nldm_220123.lib \
	    $(3)/wb_tile_$$$$corner.lib $(3)/limits/wb_tile_$$$$corner.lib || exit 1; \
	done
endef

$(eval $(call tile_limit_views,top-tile-limit-views,top-tile-views,$(TILE_VIEWS)))
$(eval $(call tile_limit_views,early-tile-limit-views,early-tile-views,$(CI_OUT)/wb_tile))

# the routed tile's layout goes with its views
top-tile-views: top-tile-gds
.PHONY: top-tile-gds
top-tile-gds: flow-wb_tile-final
	mkdir -p $(TILE_VIEWS)
	cmp -s $(call flow_results,wb_tile)/6_final.gds $(TILE_VIEWS)/final.gds || \
		cp $(call flow_results,wb_tile)/6_final.gds $(TILE_VIEWS)/final.gds

# Synthesis reads the tile's Liberty as a black box and the floorplan its abstract. The early run in CI
# synthesizes the top against the views from the tile's clock tree database.
TOP_TILE_VIEWS_TARGET ?= top-tile-limit-views
flow-agnel_wb-synth: $(TOP_TILE_VIEWS_TARGET)
flow-agnel_wb-plan: top-tile-limit-views

# bump feed points for the static drop analysis, as TOML lines
top-sources: $(FLOW_STAMPS)/agnel_wb.place.done
	cd $(FLOW_BUILD) && openroad -exit -no_init -python $(FLOW_ROOT)/flow/floorplan/top.py sources \
		--odb $(call flow_results,agnel_wb)/3_place.odb

# the top's early run in CI reads its synthesized netlist, with the tile's views from its clock tree database
early-top: early-tile-limit-views band-liberty
	$(MAKE) --no-print-directory flow-agnel_wb-synth TILE_VIEWS=$(abspath $(CI_OUT))/wb_tile TOP_TILE_VIEWS_TARGET=early-tile-limit-views
	signoff run signoff/agnel_wb.toml -D tile_views=$(CI_OUT)/wb_tile \
		--early $(call flow_results,agnel_wb)/1_2_yosys.v --out $(CI_OUT)/top-early

early-top-placed: flow-agnel_wb-place top-tile-limit-views band-liberty
	signoff run signoff/agnel_wb.toml --early $(call flow_results,agnel_wb)/3_place.odb --out $(CI_OUT)/top-early-placed
$(eval $(call flow_picture,agnel_wb,u_ingress* u_band* u_stage1* g_half* g_pair* u_bookkeep* u_read_seq* u_cfg* u_mbist*,2400))

# The top's floorplan against its targets, on the tile views of the early run. It is built in a flow
# folder of its own, so that the main flow keeps the stamps of the routed tile's views. Synthesis is
# that of early-top: its result and stamp are copied, since the stamp does not depend on the folder.
TOP_FLOORPLAN_BUILD = $(abspath $(CI_OUT))/top-floorplan

.PHONY: flow-agnel_wb-floorplan-check
flow-agnel_wb-floorplan-check: early-top
	mkdir -p $(TOP_FLOORPLAN_BUILD)/stamps $(TOP_FLOORPLAN_BUILD)/results/asap7/agnel_wb/base
	cp $(FLOW_STAMPS)/agnel_wb.synth.done $(TOP_FLOORPLAN_BUILD)/stamps/
	cp $(call flow_results,agnel_wb)/1_synth.odb $(call flow_results,agnel_wb)/1_synth.sdc \
		$(TOP_FLOORPLAN_BUILD)/results/asap7/agnel_wb/base/
	$(MAKE) --no-print-directory -o flow-agnel_wb-synth -o top-tile-views -o top-tile-limit-views flow-agnel_wb-floorplan \
		FLOW_BUILD=$(TOP_FLOORPLAN_BUILD) TILE_VIEWS=$(abspath $(CI_OUT))/wb_tile
	cd $(TOP_FLOORPLAN_BUILD) && taskset -c $(FLOW_CPUS) openroad -exit -no_init -threads $(FLOW_CORES) \
		-python $(FLOW_ROOT)/scripts/check_floorplan.py \
		--odb $(TOP_FLOORPLAN_BUILD)/results/asap7/agnel_wb/base/2_floorplan.odb \
		--config $(agnel_wb_FLOW_DIR)/config.mk --work-home $(TOP_FLOORPLAN_BUILD)
