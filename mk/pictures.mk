# static IR-drop maps per rail for the run records; needs mk/flow.mk for FLOW_ROOT
PICTURES_CPUS ?= 10
PICTURES_SIGNOFF ?= $(FLOW_ROOT)/build/signoff
PICTURES_OUT ?= $(FLOW_ROOT)/runs/pictures
PICTURES_BUILD ?= $(FLOW_ROOT)/build/pictures
IR_MAP_LEVELS ?= wb_tile agnel_wb
# each level's last sign-off, that of its last ECO round
ir_map_signoff_wb_tile := wb_tile$(if $(TILE_ECO),_$(TILE_ECO))
ir_map_signoff_agnel_wb := agnel_wb$(if $(TOP_ECO),_$(TOP_ECO))
IR_MAP_NETS ?= VDD VSS
IR_MAP_SUPPLY ?= 0.63

# set IR_MAP_SCALE_MV to draw a before and an after map on one colour scale
ir_map = taskset -c $(PICTURES_CPUS) $(PYTHON) $(FLOW_ROOT)/scripts/ir_map.py --supply $(IR_MAP_SUPPLY) \
	$(if $(IR_MAP_SCALE_MV),--scale-mv $(IR_MAP_SCALE_MV))

.PHONY: ir-maps ir-map-faults

# keep the including makefile's default goal
pictures_default_goal := $(.DEFAULT_GOAL)

# every map is drawn, and the target fails if any of them failed
ir-maps:
	@mkdir -p $(PICTURES_OUT); status=0; \
	for level in $(IR_MAP_LEVELS); do \
	  for net in $(IR_MAP_NETS); do \
	    echo "ir map $$level $$net"; \
	    folder=$(PICTURES_SIGNOFF)/$$(case $$level in wb_tile) echo $(ir_map_signoff_wb_tile);; \
	      *) echo $(ir_map_signoff_agnel_wb);; esac); \
	    $(ir_map) --net $$net --def $$folder/layout/final.def \
	      $$folder/ir/$$net.voltage.csv $(PICTURES_OUT)/$${level}_ir_$$net.png \
	      || { echo "ir map $$level $$net failed"; status=1; }; \
	  done; \
	done; \
	exit $$status

# the map must refuse a file cut off in its last row
IR_MAP_CASES := $(FLOW_ROOT)/tests/cases/ir_map

ir-map-faults:
	@mkdir -p $(PICTURES_BUILD)/faults; \
	log=$(PICTURES_BUILD)/faults/truncated_row.log; \
	if $(ir_map) $(IR_MAP_CASES)/truncated_row.voltage.csv $(PICTURES_BUILD)/faults/truncated_row.png > $$log 2>&1; then \
	  echo "ir-map-faults truncated-row: the map was drawn"; exit 1; \
	elif found=$$(grep -m1 -E '^FAIL .*truncated_row.voltage.csv:6: cannot parse' $$log); then \
	  echo "ir-map-faults truncated-row: caught ($$found)"; \
	else \
	  echo "ir-map-faults truncated-row: failed without the parse message, see $$log"; exit 1; \
	fi

.DEFAULT_GOAL := $(pictures_default_goal)
