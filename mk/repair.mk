# Repair rounds on the routed databases of both levels, each written as a flow variant whose final report
# and GDS merge are the flow's own; needs mk/flow.mk, mk/route.mk and mk/top.mk
ECO_ROUTE_PASSES := 64

# The tile: a second driver for the far loads of each net over the slew limit
WB_TILE_ECO_INPUTS := $(addprefix $(FLOW_ROOT)/flow/wb_tile/,eco.tcl config.mk flow.sdc) \
	$(addprefix $(FLOW_ROOT)/flow/common/,eco_session.tcl eco_route.tcl)
WB_TILE_ECO_RESULTS := $(FLOW_BUILD)/results/asap7/wb_tile/eco

.PHONY: flow-wb_tile-eco signoff-tile-eco tile-eco-gds

flow-wb_tile-eco: flow-wb_tile-final
	@$(call flow_stage,wb_tile,eco,$(FLOW_STAMPS)/wb_tile.final.done,$(WB_TILE_ECO_INPUTS),$(wb_tile_SETTINGS) $(ECO_ROUTE_PASSES)) \
		$(call flow_orfs,wb_tile) FLOW_VARIANT=eco \
		ECO_START_ODB=$(call flow_results,wb_tile)/6_final.odb ECO_START_SPEF=$(call flow_results,wb_tile)/6_final.spef \
		ECO_ROUTE_PASSES=$(ECO_ROUTE_PASSES) \
		RUN_SCRIPT=$(FLOW_ROOT)/flow/wb_tile/eco.tcl RUN_LOG_NAME_STEM=6_eco \
		run do-6_report do-gds

$(FLOW_STAMPS)/wb_tile.eco.done: flow-wb_tile-eco

signoff-tile-eco: flow-wb_tile-eco
	signoff run signoff/wb_tile_eco.toml

# The repaired tile's views, one corner a session, with its layout beside them. The top's flow keeps the
# views of the routed tile, and the top's repair round and sign-off read these.
TILE_ECO_VIEWS := $(TILE_VIEWS)/eco

$(eval $(call tile_views,tile-eco-views,$(TILE_ECO_VIEWS),eco,$(WB_TILE_ECO_RESULTS)/6_final.odb,$(WB_TILE_ECO_RESULTS)/6_final.spef))
$(eval $(call tile_limit_views,tile-eco-limit-views,tile-eco-views,$(TILE_ECO_VIEWS)))

tile-eco-views: tile-eco-gds
tile-eco-gds: flow-wb_tile-eco
	mkdir -p $(TILE_ECO_VIEWS)
	cmp -s $(WB_TILE_ECO_RESULTS)/6_final.gds $(TILE_ECO_VIEWS)/final.gds || \
		cp $(WB_TILE_ECO_RESULTS)/6_final.gds $(TILE_ECO_VIEWS)/final.gds

# The top: clock sinks on slow leaf edges, the skid register taps, setup by faster flavours and hold by
# buffers, on the repaired tile's views. The hold margins by corner are the sign-off figures that the
# round must not fall below; the tile's pins take 16 ps at FF, where flat timing read a row input 8.1 ps
# worse than the view did.
ECO3_CLOCK_SLEW := 54
ECO3_HOLD_MARGINS := slow 6 typical 29 fast 7
ECO3_BLOCK_HOLD_MARGINS := slow 6 typical 29 fast 16
ECO3_SETUP_MARGIN := 5
AGNEL_WB_ECO3_INPUTS := $(addprefix $(FLOW_ROOT)/flow/agnel_wb/,eco3.tcl clock_taps.tcl config.mk flow.sdc func.sdc \
	layer_rc.tcl) $(addprefix $(FLOW_ROOT)/flow/common/,eco_session.tcl eco_route.tcl eco_swap.tcl) \
	$(addprefix $(TILE_ECO_VIEWS)/,wb_tile.lef final.gds $(addprefix limits/wb_tile_,slow.lib typical.lib fast.lib))

.PHONY: flow-agnel_wb-eco3 signoff-top-eco3

flow-agnel_wb-eco3: flow-agnel_wb-final tile-eco-limit-views
	@$(call flow_stage,agnel_wb,eco3,$(FLOW_STAMPS)/agnel_wb.final.done,$(AGNEL_WB_ECO3_INPUTS),$(agnel_wb_SETTINGS) \
		$(ECO_ROUTE_PASSES) $(ECO3_CLOCK_SLEW) $(ECO3_HOLD_MARGINS) $(ECO3_BLOCK_HOLD_MARGINS) $(ECO3_SETUP_MARGIN)) \
		$(call flow_orfs,agnel_wb) FLOW_VARIANT=eco3 TILE_VIEWS=$(TILE_ECO_VIEWS) \
		ECO_START_ODB=$(call flow_results,agnel_wb)/6_final.odb ECO_START_SPEF=$(call flow_results,agnel_wb)/6_final.spef \
		ECO_ROUTE_PASSES=$(ECO_ROUTE_PASSES) ECO_CLOCK_SLEW=$(ECO3_CLOCK_SLEW) ECO_HOLD_MARGINS='$(ECO3_HOLD_MARGINS)' \
		ECO_BLOCK_HOLD_MARGINS='$(ECO3_BLOCK_HOLD_MARGINS)' ECO_SETUP_MARGIN=$(ECO3_SETUP_MARGIN) \
		RUN_SCRIPT=$(FLOW_ROOT)/flow/agnel_wb/eco3.tcl RUN_LOG_NAME_STEM=6_eco3 \
		run do-6_report do-gds

$(FLOW_STAMPS)/agnel_wb.eco3.done: flow-agnel_wb-eco3

signoff-top-eco3: flow-agnel_wb-eco3 tile-eco-limit-views band-liberty
	signoff run signoff/agnel_wb_eco3.toml
