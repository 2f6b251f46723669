SIMS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIMS_BUILD ?= $(SIMS_ROOT)/build/sims
SIMS_RESULTS ?= $(SIMS_ROOT)/build/flow/results/asap7
SIMS_CPUS ?= 13-14
SIMS_PYTHON ?= python3

sims_run = taskset -c $(SIMS_CPUS) $(SIMS_PYTHON) $(SIMS_ROOT)/scripts/$(1)
sims_netlist = $(SIMS_RESULTS)/$(1)/$(TILE_FINAL_FOLDER)/6_final.v

.PHONY: scan-shift-tile scan-shift-top reset-xcheck sims-faults

# keep the including makefile's default goal
sims_default_goal := $(.DEFAULT_GOAL)

scan-shift-tile:
	$(call sims_run,scan_shift.py) --top wb_tile --netlist $(call sims_netlist,wb_tile) \
		--out $(SIMS_BUILD)/scan-shift-tile

# the top's netlist, after its ECO stage, holds the tiles as instances, so the tile's netlist is linked in
SCAN_TOP_NETLIST ?= $(SIMS_RESULTS)/agnel_wb/$(TOP_FINAL_FOLDER)/6_final.v
scan-shift-top:
	$(call sims_run,scan_shift.py) --top agnel_wb --netlist $(SCAN_TOP_NETLIST) \
		--netlist $(call sims_netlist,wb_tile) --out $(SIMS_BUILD)/scan-shift-top

reset-xcheck:
	$(call sims_run,reset_xcheck.py) --out $(SIMS_BUILD)/reset-xcheck

# each check must fail on its broken input; a broken input that passes fails the target
sims-faults:
	@mkdir -p $(SIMS_BUILD)/faults
	$(SIMS_PYTHON) $(SIMS_ROOT)/tests/cases/scan/break_chain.py $(call sims_netlist,wb_tile) \
		$(SIMS_BUILD)/faults/wb_tile_cut.v --mode cut
	@if $(call sims_run,scan_shift.py) --top wb_tile --netlist $(SIMS_BUILD)/faults/wb_tile_cut.v \
	    --out $(SIMS_BUILD)/faults/scan-cut > $(SIMS_BUILD)/faults/scan-cut.log 2>&1; then \
	  echo "sims-faults: the tile with a cut chain passed the scan shift"; exit 1; \
	fi; \
	found=$$(grep -m1 '^FAIL chain [0-9]*: ' $(SIMS_BUILD)/faults/scan-cut.log) || \
	  { echo "sims-faults: the cut chain failed without a chain mismatch, see $(SIMS_BUILD)/faults/scan-cut.log"; exit 1; }; \
	echo "sims-faults scan cut: caught ($$found)"
	@if $(call sims_run,reset_xcheck.py) --case pulse-stalled \
	    --replace rtl/wb_tile_out.sv=tests/cases/reset/wb_tile_out_skid_unreset.sv \
	    --out $(SIMS_BUILD)/faults/reset > $(SIMS_BUILD)/faults/reset.log 2>&1; then \
	  echo "sims-faults: the output stage without its skid reset passed"; exit 1; \
	fi; \
	found=$$(grep -m1 '^FAIL pulse-stalled: win0_valid is unknown' $(SIMS_BUILD)/faults/reset.log) || \
	  { echo "sims-faults: the unreset skid did not show at win0_valid, see $(SIMS_BUILD)/faults/reset.log"; exit 1; }; \
	echo "sims-faults reset: caught ($$found)"

.DEFAULT_GOAL := $(sims_default_goal)
