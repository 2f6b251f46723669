# the latency, tile outline, channel and Vt targets; needs mk/flow.mk for flow_results
CHECKS_BUILD := $(FLOW_ROOT)/build/checks
CHECKS_CPUS ?= 12-13

TILE_PLACED_ODB ?= $(call flow_results,wb_tile)/3_place.odb
TILE_FINAL_ODB ?= $(FLOW_BUILD)/results/asap7/wb_tile/$(TILE_FINAL_FOLDER)/6_final.odb
# the top is checked on its final database once there is one, on its placed one until then
TOP_TARGETS_ODB ?= $(firstword $(wildcard $(FLOW_BUILD)/results/asap7/agnel_wb/$(TOP_FINAL_FOLDER)/6_final.odb) \
	$(wildcard $(call flow_results,agnel_wb)/6_final.odb) $(call flow_results,agnel_wb)/3_place.odb)

check_targets = taskset -c $(CHECKS_CPUS) openroad -exit -no_init -python $(FLOW_ROOT)/scripts/check_targets.py
check_floorplan = taskset -c $(CHECKS_CPUS) openroad -exit -no_init -threads 1 -python $(FLOW_ROOT)/scripts/check_floorplan.py

.PHONY: latency check-tile-targets check-top-targets

# keep the including makefile's default goal
checks_default_goal := $(.DEFAULT_GOAL)

latency:
	taskset -c $(CHECKS_CPUS) $(PYTHON) $(FLOW_ROOT)/scripts/latency.py --out $(CHECKS_BUILD)/latency

# every check runs, and the target fails if any of them failed
check-tile-targets:
	@mkdir -p $(CHECKS_BUILD)/targets; cd $(CHECKS_BUILD)/targets; status=0; \
	$(check_targets) tile --odb $(TILE_PLACED_ODB) --final $(TILE_FINAL_ODB) || status=1; \
	$(check_targets) slvt --odb $(TILE_FINAL_ODB) || status=1; \
	exit $$status

check-top-targets:
	@mkdir -p $(CHECKS_BUILD)/targets; cd $(CHECKS_BUILD)/targets; status=0; \
	$(check_targets) channels --odb $(TOP_TARGETS_ODB) || status=1; \
	$(check_targets) slvt --odb $(TOP_TARGETS_ODB) || status=1; \
	$(check_targets) slvt --odb $(TILE_FINAL_ODB) || status=1; \
	exit $$status

# each check must fail on its bad input; a bad input that passes fails the target
CHECKS_CASES := $(FLOW_ROOT)/tests/cases

define expect_failure
	if $(2) > $(CHECKS_BUILD)/faults/$(1).log 2>&1; then \
		echo "checks-faults: $(1) passed on its bad input"; status=1; \
	else \
		echo "checks-faults $(1): caught ($$(grep -m1 FAIL $(CHECKS_BUILD)/faults/$(1).log))"; \
	fi;
endef

.PHONY: checks-faults
checks-faults:
	@mkdir -p $(CHECKS_BUILD)/faults; cd $(CHECKS_BUILD)/faults; status=0; \
	$(call expect_failure,latency-late-row,$(PYTHON) $(FLOW_ROOT)/scripts/latency.py --tiles 0 --window 0 60 \
		--trace $(CHECKS_CASES)/latency/tile0_late_slot_write.vcd) \
	$(call expect_failure,tall-tile,$(check_targets) tile --odb $(CHECKS_CASES)/targets/tall_tile.def \
		--final $(CHECKS_CASES)/targets/tall_tile.def) \
	$(call expect_failure,wide-channels,$(check_targets) channels --odb $(CHECKS_CASES)/targets/channels_top.def \
		--lef $(CHECKS_CASES)/targets/wb_tile_outline.lef) \
	$(call expect_failure,slvt-heavy,$(check_targets) slvt --odb $(CHECKS_CASES)/targets/slvt_heavy.def) \
	$(call expect_failure,top-mirrored-macro,$(check_floorplan) --odb $(CHECKS_CASES)/floorplan/top_mirrored_macro.def \
		--lef $(CHECKS_CASES)/floorplan/wb_tile_pins.lef --config $(FLOW_ROOT)/flow/agnel_wb/config.mk \
		--work-home $(CHECKS_BUILD)/faults) \
	$(call expect_failure,band-liberty-no-power,$(PYTHON) $(FLOW_ROOT)/scripts/band_liberty.py \
		$(CHECKS_CASES)/band_liberty/no_power.lib $(CHECKS_BUILD)/faults/no_power_out.lib) \
	exit $$status

.DEFAULT_GOAL := $(checks_default_goal)
