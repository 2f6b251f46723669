# global route, detailed route, fill and GDS of design $(1); needs mk/flow.mk
define flow_route
$(1)_ROUTE_INPUTS := $$($(1)_FLOW_DIR)/config.mk $$(wildcard $$(addprefix $$($(1)_FLOW_DIR)/,route.mk layer_rc.tcl)) \
	$(FLOW_ROOT)/flow/common/slew_repair.tcl
$(1)_ROUTE_CORES ?= $(FLOW_CORES)
$(1)_ROUTE_CPUS ?= $(FLOW_CPUS)

.PHONY: flow-$(1)-grt flow-$(1)-route flow-$(1)-final
.PHONY: flow-$(1)-cts-report flow-$(1)-grt-report flow-$(1)-route-report flow-$(1)-route-picture

# Global route fails on overflow, so detailed routing never starts from an overflowed guide.
flow-$(1)-grt: flow-$(1)-cts
	@$$(call flow_stage,$(1),grt,$(FLOW_STAMPS)/$(1).cts.done,$$($(1)_ROUTE_INPUTS),$$($(1)_SETTINGS)) \
		$$(call flow_orfs,$(1)) do-grt

flow-$(1)-route: flow-$(1)-grt
	@$$(call flow_stage,$(1),route,$(FLOW_STAMPS)/$(1).grt.done,$$($(1)_ROUTE_INPUTS),$(FLOW_DONT_USE) $(FLOW_HOME) $$($(1)_ROUTE_CORES)) \
		$$(call flow_orfs,$(1),$$($(1)_ROUTE_CPUS),$$($(1)_ROUTE_CORES)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

flow-$(1)-final: flow-$(1)-route
	@$$(call flow_stage,$(1),final,$(FLOW_STAMPS)/$(1).route.done,$$($(1)_ROUTE_INPUTS),$$($(1)_SETTINGS)) \
		$$(call flow_orfs,$(1)) do-finish do-gds

$(foreach stage,grt route final,$(FLOW_STAMPS)/$(1).$(stage).done: flow-$(1)-$(stage)
)

# func mode at the slow corner, one corner a session
flow-$(1)-cts-report: flow-$(1)-cts
	$$(call flow_stage_report,$(1),4_cts.odb,placement,4_report_func_slow,cts)

flow-$(1)-grt-report: flow-$(1)-grt
	$$(call flow_stage_report,$(1),5_1_grt.odb,global_routing,5_report_grt_func_slow,grt)

flow-$(1)-route-report: flow-$(1)-final
	$$(call flow_stage_report,$(1),6_final.odb,$$(call flow_results,$(1))/6_final.spef,6_report_func_slow,final)

flow-$(1)-route-picture: flow-$(1)-final
	mkdir -p $(FLOW_ROOT)/runs/pictures
	cd $(FLOW_BUILD) && PICTURE_ODB=$$(call flow_results,$(1))/6_final.odb PICTURE_WIDTH=1000 \
		PICTURE_PNG=$(FLOW_ROOT)/runs/pictures/$(1)_routed.png \
		xvfb-run -a -s "-screen 0 1920x1080x24" openroad -exit -no_init $(FLOW_ROOT)/flow/common/routed_picture.tcl
	rm -f $(FLOW_ROOT)/runs/pictures/$(1)_routed.gui.tcl
endef

# the estimated congestion over the global route stage's placement
define flow_congestion_picture
.PHONY: flow-$(1)-congestion-picture
flow-$(1)-congestion-picture: flow-$(1)-grt
	mkdir -p $(FLOW_ROOT)/runs/pictures
	cd $(FLOW_BUILD) && PICTURE_ODB=$$(call flow_results,$(1))/5_1_grt.odb PICTURE_WIDTH=$(2) \
		PICTURE_PNG=$(FLOW_ROOT)/runs/pictures/$(1)_congestion.png \
		xvfb-run -a -s "-screen 0 1920x1080x24" openroad -exit -no_init $(FLOW_ROOT)/flow/common/congestion_picture.tcl
	rm -f $(FLOW_ROOT)/runs/pictures/$(1)_congestion.gui.tcl
endef

# design $(1), database $(2), parasitics $(3), log name $(4), short name $(5)
flow_stage_report = set -o pipefail; $(call flow_orfs,$(1)) REPORT_SDC=$(FLOW_ROOT)/flow/$(1)/func.sdc \
	REPORT_ODB=$(2) REPORT_PARASITICS=$(3) RUN_SCRIPT=$(FLOW_ROOT)/flow/common/report_stage.tcl \
	RUN_LOG_NAME_STEM=$(4) run 2>&1 | grep -v 'STA-1111\|STA-1212' > $(FLOW_BUILD)/$(1).report_$(5).log

# The top's detailed route is the longest stage of the build and runs alone, so it takes fourteen
# threads. Like every stage, it repeats exactly only at its own thread count.
agnel_wb_ROUTE_CORES ?= 14
agnel_wb_ROUTE_CPUS ?= 0-13

$(eval $(call flow_route,wb_tile))
$(eval $(call flow_route,agnel_wb))
$(eval $(call flow_congestion_picture,wb_tile,1000))
$(eval $(call flow_congestion_picture,agnel_wb,2400))
