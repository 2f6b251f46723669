# hand-off views of both levels; needs mk/flow.mk and mk/route.mk
VIEWS_BUILD ?= $(FLOW_ROOT)/build/views
VIEWS_PICTURES ?= $(FLOW_ROOT)/runs/pictures
VIEWS_CPUS ?= $(FLOW_CPUS)
VIEWS_THREADS ?= $(FLOW_CORES)
VIEWS_CORNERS := slow typical fast
VIEWS_PLATFORM := $(FLOW_HOME)/platforms/asap7
VIEWS_SCRIPT := $(FLOW_ROOT)/flow/common/views.tcl
VIEWS_RCX_RULES := $(VIEWS_PLATFORM)/rcx_patterns.rules

# The routed results and the stamp of the stage that wrote them, for the top those of its ECO stage
TILE_FINAL_TARGET ?= flow-wb_tile-$(TILE_FINAL_STAGE)
TILE_FINAL_STAMP ?= $(FLOW_STAMPS)/wb_tile.$(TILE_FINAL_STAGE).done
TILE_FINAL_RESULTS ?= $(FLOW_BUILD)/results/asap7/wb_tile/$(TILE_FINAL_FOLDER)
TILE_FINAL_ODB ?= $(TILE_FINAL_RESULTS)/6_final.odb
TILE_FINAL_GDS ?= $(TILE_FINAL_RESULTS)/6_final.gds
TILE_FINAL_NETLIST ?= $(TILE_FINAL_RESULTS)/6_final.v
TOP_FINAL_TARGET ?= flow-agnel_wb-$(TOP_FINAL_STAGE)
TOP_FINAL_STAMP ?= $(FLOW_STAMPS)/agnel_wb.$(TOP_FINAL_STAGE).done
TOP_FINAL_RESULTS ?= $(FLOW_BUILD)/results/asap7/agnel_wb/$(TOP_FINAL_FOLDER)
TOP_FINAL_ODB ?= $(TOP_FINAL_RESULTS)/6_final.odb
TOP_FINAL_GDS ?= $(TOP_FINAL_RESULTS)/6_final.gds
TOP_FINAL_NETLIST ?= $(TOP_FINAL_RESULTS)/6_final.v

# the flow's standard-cell Liberty at corner $(1)
views_tag = $(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(1))))
views_cell_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
views_libs = $(call views_cell_libs,$(call views_tag,$(1)))

# The input slew limit of the cells behind the ports, which write_timing_model leaves out, put into the
# view $(1) of corner $(2) in place
views_limits = $(PYTHON) $(FLOW_ROOT)/scripts/view_limits.py \
	--cells $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_LVT_$(call views_tag,$(2))_nldm_220123.lib $(1) $(1)

# design $(1), corner $(2), database $(3), macro Liberty $(4), further environment $(5)
views_session = env VIEW_DESIGN=$(1) VIEW_CORNER=$(2) VIEW_DIR=$(VIEWS_BUILD)/$(1) VIEW_DATABASE=$(3) \
	VIEW_RCX_RULES=$(VIEWS_RCX_RULES) VIEW_LIBERTY='$(call views_libs,$(2)) $(4)' $(5) \
	taskset -c $(VIEWS_CPUS) openroad -exit -no_init -threads $(VIEWS_THREADS) $(VIEWS_SCRIPT)

.PHONY: views views-wb_tile views-agnel_wb views-pictures

views: views-wb_tile views-agnel_wb

views-wb_tile: views-wb_tile-files $(addprefix views-wb_tile-,$(VIEWS_CORNERS))

views-agnel_wb: views-agnel_wb-files $(addprefix views-agnel_wb-,$(VIEWS_CORNERS))

$(VIEWS_BUILD)/wb_tile $(VIEWS_BUILD)/agnel_wb:
	mkdir -p $@

# layout, netlist and the SDC of each mode of design $(1), whose routed files are named $(2)_FINAL_*
define views_files
.PHONY: views-$(1)-files
views-$(1)-files: $$($(2)_FINAL_TARGET) | $(VIEWS_BUILD)/$(1)
	@$$(call flow_stage,$(1),views-files,$$($(2)_FINAL_STAMP),$$(views_$(1)_files),$(VIEWS_BUILD)) \
		bash -c 'set -e; cd $(VIEWS_BUILD)/$(1); cp $$($(2)_FINAL_GDS) $(1).gds; cp $$($(2)_FINAL_NETLIST) $(1).v; \
		cp $(FLOW_ROOT)/flow/$(1)/func.sdc $(1)_func.sdc; cp $(FLOW_ROOT)/flow/$(1)/shift.sdc $(1)_shift.sdc'
views_$(1)_files = $$($(2)_FINAL_GDS) $$($(2)_FINAL_NETLIST) $(addprefix $(FLOW_ROOT)/flow/$(1)/,func.sdc shift.sdc)
endef
$(eval $(call views_files,wb_tile,TILE))
$(eval $(call views_files,agnel_wb,TOP))

# The tile at corner $(1): its parasitics first, then its timing view from them. The abstract comes
# with the slow view.
TILE_VIEW_SCRIPT := $(FLOW_ROOT)/flow/agnel_wb/tile_views.tcl
TILE_VIEW_SDC := $(FLOW_ROOT)/flow/wb_tile/func.sdc

define views_tile_corner
.PHONY: views-wb_tile-$(1)
views-wb_tile-$(1): $(TILE_FINAL_TARGET) | $(VIEWS_BUILD)/wb_tile
	@$$(call flow_stage,wb_tile,views-spef-$(1),$$(TILE_FINAL_STAMP),$$(views_tile_inputs),$(VIEWS_BUILD) $$(call views_libs,$(1))) \
		$$(call views_session,wb_tile,$(1),$$(TILE_FINAL_ODB))
	$$(call flow_stage,wb_tile,views-liberty-$(1),$(FLOW_STAMPS)/wb_tile.views-spef-$(1).done,$(TILE_VIEW_SCRIPT) $(TILE_VIEW_SDC),$(VIEWS_BUILD) $(TILE_INPUT_SLEWS)) \
		env TILE_DATABASE=$$(TILE_FINAL_ODB) TILE_PARASITICS=$(VIEWS_BUILD)/wb_tile/wb_tile_$(1).spef TILE_SDC=$(TILE_VIEW_SDC) \
		VIEW_CORNER=$(1) VIEW_DIR=$(VIEWS_BUILD)/wb_tile VIEW_INPUT_SLEWS="$(TILE_INPUT_SLEWS)" \
		taskset -c $(VIEWS_CPUS) openroad -exit -no_init -threads $(VIEWS_THREADS) $(TILE_VIEW_SCRIPT)
	$(call views_limits,$(VIEWS_BUILD)/wb_tile/wb_tile_$(1).lib,$(1)) $(tile_slew_budgets)
endef
views_tile_inputs = $(TILE_FINAL_ODB) $(VIEWS_SCRIPT) $(VIEWS_RCX_RULES)
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_tile_corner,$(corner))))

# The top at corner $(1), on the tile's view of the same corner. Its corners run one after another, after
# corner $(2), so that a parallel make never holds two top sessions. The abstract comes with the slow view.
TOP_VIEW_SDC := $(FLOW_ROOT)/flow/agnel_wb/func.sdc
TOP_BAND_LIB := $(VIEWS_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib

define views_top_corner
.PHONY: views-agnel_wb-$(1)
views-agnel_wb-$(1): $(TOP_FINAL_TARGET) views-wb_tile-$(1) $(2) | $(VIEWS_BUILD)/agnel_wb
	@$$(call flow_stage,agnel_wb,views-$(1),$$(TOP_FINAL_STAMP),$$(views_top_$(1)_inputs),$(VIEWS_BUILD) $$(call views_libs,$(1))) \
		$$(call views_session,agnel_wb,$(1),$$(TOP_FINAL_ODB),$$(views_top_$(1)_macros),$$(views_top_$(1)_environment))
	$(call views_limits,$(VIEWS_BUILD)/agnel_wb/agnel_wb_$(1).lib,$(1))
views_top_$(1)_environment = VIEW_SDC=$(TOP_VIEW_SDC) $(if $(filter slow,$(1)),VIEW_ABSTRACT=1)
views_top_$(1)_macros = $(TOP_BAND_LIB) $(VIEWS_BUILD)/wb_tile/wb_tile_$(1).lib
views_top_$(1)_inputs = $$(TOP_FINAL_ODB) $(VIEWS_SCRIPT) $(VIEWS_RCX_RULES) $(TOP_VIEW_SDC) $$(views_top_$(1)_macros)
endef
$(eval $(call views_top_corner,slow,))
$(eval $(call views_top_corner,typical,views-agnel_wb-slow))
$(eval $(call views_top_corner,fast,views-agnel_wb-typical))

# Routed pictures from the hand-off layout. The top's M1 and M2 rails would fill every pixel, and its
# M8 and M9 carry only supplies.
VIEWS_PICTURE_WIDTH ?= 1600

define views_picture
.PHONY: views-$(1)-picture
views-$(1)-picture: views-$(1)-files
	mkdir -p $(VIEWS_PICTURES)
	taskset -c $(VIEWS_CPUS) klayout -zz -r $(FLOW_ROOT)/flow/common/gds_picture.py -rd gds=$(VIEWS_BUILD)/$(1)/$(1).gds \
		-rd png=$(VIEWS_PICTURES)/$(1)_routed_gds.png -rd width=$(VIEWS_PICTURE_WIDTH) -rd layers='$(2)'
endef
$(eval $(call views_picture,wb_tile,M2 M3 M4 M5 M6))
$(eval $(call views_picture,agnel_wb,M3 M4 M5 M6 M7))

views-pictures: views-wb_tile-picture views-agnel_wb-picture
