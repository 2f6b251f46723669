FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_STAMPS := $(FLOW_BUILD)/stamps
PYTHON ?= python3

# each run is held to eight threads on eight pinned cores
FLOW_CORES ?= 8
FLOW_CPUS ?= 0-7

# The last ECO round of each level, whose database the sign-off, the own checks and the views read. With
# none, they read the flow's final database.
TILE_ECO ?= eco
TILE_FINAL_STAGE := $(or $(TILE_ECO),final)
TILE_FINAL_FOLDER := $(or $(TILE_ECO),base)
TOP_ECO ?= eco3
TOP_FINAL_STAGE := $(or $(TOP_ECO),final)
TOP_FINAL_FOLDER := $(or $(TOP_ECO),base)

# The platform overwrites DONT_USE_CELLS in its own config, so it is given on the command line.
# DFFHQx4 has no scan twin: without it synthesis maps every register to DFFHQN, which the scan swap replaces by SDFH.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# design $(1), and optionally cores $(2) and a thread count $(3) in place of the flow's
flow_orfs = taskset -c $(or $(2),$(FLOW_CPUS)) $(MAKE) --no-print-directory -C $(FLOW_BUILD) \
	--file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(FLOW_BUILD) \
	NUM_CORES=$(or $(3),$(FLOW_CORES)) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

flow_results = $(FLOW_BUILD)/results/asap7/$(1)/base

# A stage runs when the content hash of its inputs, settings and the stamp of the stage before
# differs from the one it last completed with. File dates play no part. The stamp holds that hash.
flow_stage = STAGE_STAMP=$(FLOW_STAMPS)/$(1).$(2).done \
	STAGE_LOG=$(FLOW_BUILD)/$(1).$(2).log \
	STAGE_AFTER='$(3)' \
	STAGE_INPUTS='$(4)' \
	STAGE_SETTINGS='$(5)' \
	$(FLOW_ROOT)/flow/common/run_stage.sh

# design $(1) with RTL $(2), plan command $(3) and plan inputs $(4)
define flow_design
$(1)_FLOW_DIR := $(FLOW_ROOT)/flow/$(1)
$(1)_SETTINGS := $(FLOW_DONT_USE) $(FLOW_HOME) $(FLOW_CORES)
$(1)_SYNTH_INPUTS := $(2) $$($(1)_FLOW_DIR)/config.mk $$(wildcard $$($(1)_FLOW_DIR)/*.sdc)
$(1)_FLOORPLAN_INPUTS := $$($(1)_FLOW_DIR)/config.mk $$(wildcard $$(addprefix $$($(1)_FLOW_DIR)/,pins.tcl pdn.tcl channel_straps.tcl grid_patches.tcl macros.tcl)) \
	$(FLOW_ROOT)/flow/common/scan_swap.tcl
$(1)_PLACE_INPUTS := $$($(1)_FLOW_DIR)/config.mk $(FLOW_ROOT)/flow/common/scan_stitch.tcl
$(1)_CTS_INPUTS := $$($(1)_FLOW_DIR)/config.mk $(FLOW_ROOT)/flow/common/repair_after_tree.tcl \
	$$(wildcard $$(addprefix $$($(1)_FLOW_DIR)/,clock_before.tcl clock_after.tcl clock_trunk.tcl clock_taps.tcl))

.PHONY: flow-$(1)-synth flow-$(1)-plan flow-$(1)-floorplan flow-$(1)-place flow-$(1)-cts
.PHONY: flow-$(1)-check flow-$(1)-report flow-$(1)-image

flow-$(1)-synth:
	@$$(call flow_stage,$(1),synth,,$$($(1)_SYNTH_INPUTS),$$($(1)_SETTINGS)) \
		$$(call flow_orfs,$(1)) clean_synth synth

flow-$(1)-plan: flow-$(1)-synth
	@$$(call flow_stage,$(1),plan,$(FLOW_STAMPS)/$(1).synth.done,$(4),$(3)) taskset -c $(FLOW_CPUS) bash -c '$(3)'

flow-$(1)-floorplan: flow-$(1)-plan
	@$$(call flow_stage,$(1),floorplan,$(FLOW_STAMPS)/$(1).plan.done,$$($(1)_FLOORPLAN_INPUTS),$$($(1)_SETTINGS)) \
		$$(call flow_orfs,$(1)) do-floorplan

flow-$(1)-place: flow-$(1)-floorplan
	@$$(call flow_stage,$(1),place,$(FLOW_STAMPS)/$(1).floorplan.done,$$($(1)_PLACE_INPUTS),$$($(1)_SETTINGS)) \
		$$(call flow_orfs,$(1)) do-place

flow-$(1)-cts: flow-$(1)-place
	@$$(call flow_stage,$(1),cts,$(FLOW_STAMPS)/$(1).place.done,$$($(1)_CTS_INPUTS),$$($(1)_SETTINGS)) \
		$$(call flow_orfs,$(1)) do-cts

# other rules may depend on a stage's stamp file
$(foreach stage,synth plan floorplan place cts,$(FLOW_STAMPS)/$(1).$(stage).done: flow-$(1)-$(stage)
)

flow-$(1)-check: flow-$(1)-place
	cd $(FLOW_BUILD) && taskset -c $(FLOW_CPUS) openroad -exit -no_init -threads $(FLOW_CORES) \
		-python $(FLOW_ROOT)/scripts/check_floorplan.py \
		--odb $$(call flow_results,$(1))/3_place.odb \
		--config $$($(1)_FLOW_DIR)/config.mk \
		--plan $(FLOW_BUILD)/plan/$(1)/plan.json \
		--work-home $(FLOW_BUILD)

flow-$(1)-report: flow-$(1)-place
	set -o pipefail; $$(call flow_orfs,$(1)) REPORT_SDC=$$($(1)_FLOW_DIR)/func.sdc \
		RUN_SCRIPT=$(FLOW_ROOT)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=3_report_placed run \
		2>&1 | grep -v 'STA-1111\|STA-1212' > $(FLOW_BUILD)/$(1).report_placed.log

flow-$(1)-image: flow-$(1)-place
	cd $(FLOW_BUILD) && ODB_FILE=$$(call flow_results,$(1))/3_place.odb DEF_FILE=$$(call flow_results,$(1))/3_place.def \
		taskset -c $(FLOW_CPUS) openroad -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl
	cd $(FLOW_BUILD) && IMAGE_DEF=$$(call flow_results,$(1))/3_place.def IMAGE_PNG=$(FLOW_BUILD)/$(1)_placed.png \
		taskset -c $(FLOW_CPUS) klayout -zz -r $(FLOW_ROOT)/flow/common/placed_image.py
endef

# the tile
WB_TILE_RTL := $(addprefix $(FLOW_ROOT)/rtl/,wb_pkg.sv wb_clock_gate.sv wb_tile_slots.sv wb_tile_ctrl.sv wb_tile_tap.sv wb_tile_out.sv wb_tile.sv)
WB_TILE_PLAN := $(PYTHON) $(FLOW_ROOT)/flow/floorplan/tile.py \
	--netlist $(call flow_results,wb_tile)/1_2_yosys.v \
	--out $(FLOW_BUILD)/plan/wb_tile

$(eval $(call flow_design,wb_tile,$(WB_TILE_RTL),$(WB_TILE_PLAN),$(FLOW_ROOT)/flow/floorplan/tile.py))

# constraints, endpoints, legal placement and supplies of a placed design
define flow_placed_check
.PHONY: flow-$(1)-placed-check
flow-$(1)-placed-check: flow-$(1)-place
	set -o pipefail; $$(call flow_orfs,$(1)) REPORT_SDC=$(FLOW_ROOT)/flow/$(1)/func.sdc \
		RUN_SCRIPT=$(FLOW_ROOT)/flow/common/check_placed.tcl RUN_LOG_NAME_STEM=3_check_placed run \
		> $(FLOW_BUILD)/$(1).check_placed.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/$(1).check_placed.log; exit 1; }
	tail -n 3 $(FLOW_BUILD)/$(1).check_placed.log
endef
$(eval $(call flow_placed_check,wb_tile))

# placed pictures for the run records; needs an X server, so it runs under xvfb-run
define flow_picture
.PHONY: flow-$(1)-picture
flow-$(1)-picture: flow-$(1)-place
	mkdir -p $(FLOW_ROOT)/runs/pictures
	cd $(FLOW_BUILD) && PICTURE_ODB=$$(call flow_results,$(1))/3_place.odb PICTURE_WIDTH=$(3) \
		PICTURE_PNG=$(FLOW_ROOT)/runs/pictures/$(1)_placed.png PICTURE_GROUPS='$(2)' \
		xvfb-run -a -s "-screen 0 1920x1080x24" openroad -exit -no_init $(FLOW_ROOT)/flow/common/placed_picture.tcl
	rm -f $(FLOW_ROOT)/runs/pictures/$(1)_placed.gui.tcl
endef
$(eval $(call flow_picture,wb_tile,u_slots* u_tap* u_out* u_ctrl*,1000))
