# The whole sign-off: both levels from the committed files to GDS, the top with its ECO rounds, the
# sign-off command on each, then the project's own checks. Every step runs, and the target fails at the
# end if any of them failed.
.PHONY: signoff signoff-tile signoff-top signoff-own

signoff:
	status=0
	$(MAKE) --no-print-directory signoff-tile$(if $(TILE_ECO),-$(TILE_ECO)) || status=1
	$(MAKE) --no-print-directory signoff-top$(if $(TOP_ECO),-$(TOP_ECO)) || status=1
	$(MAKE) --no-print-directory signoff-own || status=1
	exit $$status

signoff-tile: flow-wb_tile-final
	signoff run signoff/wb_tile.toml

# the routed top, with no ECO round
signoff-top: flow-agnel_wb-final top-tile-limit-views band-liberty
	signoff run signoff/agnel_wb.toml

# the band macro's view for the sign-off, without the kit's placeholder power
BAND_LIBERTY := $(FLOW_ROOT)/build/band/fakeregfile_128x64.lib
.PHONY: band-liberty
band-liberty: $(BAND_LIBERTY)
$(BAND_LIBERTY): $(FLOW_ROOT)/scripts/band_liberty.py
	mkdir -p $(dir $@)
	$(PYTHON) $(FLOW_ROOT)/scripts/band_liberty.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $@

# each needs the sign-off outputs or final databases above
SIGNOFF_OWN := latency check-tile-targets check-top-targets scan-shift-tile scan-shift-top reset-xcheck \
	flat-timing ir-sum

signoff-own:
	status=0
	for check in $(SIGNOFF_OWN); do \
		$(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done
	exit $$status
