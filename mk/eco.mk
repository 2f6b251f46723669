# Setup and slew repair on the routed top by flavour swaps, written as the flow variant eco; needs
# mk/flow.mk
AGNEL_WB_ECO_INPUTS := $(addprefix $(FLOW_ROOT)/flow/agnel_wb/,eco.tcl config.mk flow.sdc func.sdc layer_rc.tcl) \
	$(addprefix $(FLOW_ROOT)/flow/common/,eco_session.tcl eco_route.tcl eco_swap.tcl) $(addprefix $(TILE_VIEWS)/limits/wb_tile_,slow.lib typical.lib fast.lib)
ECO_SETUP_MARGIN := 5
ECO_HOLD_MARGIN := 3

.PHONY: flow-agnel_wb-eco signoff-top-eco

# The stage reads the flow's final database with its extracted parasitics. It changes no wire, and the
# flow's final report and GDS merge then make its database, netlist, parasitics and GDS.
flow-agnel_wb-eco: flow-agnel_wb-final
	@$(call flow_stage,agnel_wb,eco,$(FLOW_STAMPS)/agnel_wb.final.done,$(AGNEL_WB_ECO_INPUTS),$(agnel_wb_SETTINGS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN)) \
		$(call flow_orfs,agnel_wb) FLOW_VARIANT=eco \
		ECO_START_ODB=$(call flow_results,agnel_wb)/6_final.odb ECO_START_SPEF=$(call flow_results,agnel_wb)/6_final.spef \
		ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		RUN_SCRIPT=$(FLOW_ROOT)/flow/agnel_wb/eco.tcl RUN_LOG_NAME_STEM=6_eco \
		run do-6_report do-gds

$(FLOW_STAMPS)/agnel_wb.eco.done: flow-agnel_wb-eco

signoff-top-eco: flow-agnel_wb-eco top-tile-limit-views band-liberty
	signoff run signoff/agnel_wb_eco.toml

# The second round buffers the nets whose far pins stay over the slew limit, on the first round's
# database and parasitics, and routes only the changed nets.
AGNEL_WB_ECO2_INPUTS := $(addprefix $(FLOW_ROOT)/flow/agnel_wb/,eco2.tcl config.mk flow.sdc func.sdc layer_rc.tcl) \
	$(addprefix $(FLOW_ROOT)/flow/common/,eco_session.tcl eco_route.tcl) $(addprefix $(TILE_VIEWS)/limits/wb_tile_,slow.lib typical.lib fast.lib)
ECO2_ROUTE_PASSES := 64
ECO2_START := $(FLOW_BUILD)/results/asap7/agnel_wb/eco

.PHONY: flow-agnel_wb-eco2 signoff-top-eco2

flow-agnel_wb-eco2: flow-agnel_wb-eco
	@$(call flow_stage,agnel_wb,eco2,$(FLOW_STAMPS)/agnel_wb.eco.done,$(AGNEL_WB_ECO2_INPUTS),$(agnel_wb_SETTINGS) $(ECO2_ROUTE_PASSES)) \
		$(call flow_orfs,agnel_wb) FLOW_VARIANT=eco2 \
		ECO_START_ODB=$(ECO2_START)/6_final.odb ECO_START_SPEF=$(ECO2_START)/6_final.spef \
		ECO_ROUTE_PASSES=$(ECO2_ROUTE_PASSES) \
		RUN_SCRIPT=$(FLOW_ROOT)/flow/agnel_wb/eco2.tcl RUN_LOG_NAME_STEM=6_eco2 \
		run do-6_report do-gds

$(FLOW_STAMPS)/agnel_wb.eco2.done: flow-agnel_wb-eco2

signoff-top-eco2: flow-agnel_wb-eco2 top-tile-limit-views band-liberty
	signoff run signoff/agnel_wb_eco2.toml
