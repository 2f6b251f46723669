# needs mk/flow.mk for FLOW_ROOT
LEVELS_BUILD ?= $(FLOW_ROOT)/build/levels
LEVELS_CPUS ?= 12-14
LEVELS_THREADS ?= 3
TILE_SIGNOFF ?= $(FLOW_ROOT)/build/signoff/wb_tile$(if $(TILE_ECO),_$(TILE_ECO))
TOP_SIGNOFF ?= $(FLOW_ROOT)/build/signoff/agnel_wb$(if $(TOP_ECO),_$(TOP_ECO))
LEVELS_MODES ?= func shift
LEVELS_CORNERS ?= slow typical fast
LEVELS_VTS ?= LVT RVT SLVT
LEVELS_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
BAND_LIBERTY ?= $(LEVELS_LIB_DIR)/fakeregfile_128x64.lib

# sign-off's corner of each role, which also names its parasitics
levels_corner_slow := SS
levels_corner_typical := TT
levels_corner_fast := FF

# the platform's WC, TC and BC lists of that corner in every Vt of the flow, then the band macro
levels_liberty = $(foreach vt,$(LEVELS_VTS),$(addprefix $(LEVELS_LIB_DIR)/asap7sc7p5t_, \
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))

# sign-off's power corner, whose supply the drop is a share of
IR_LIBERTY ?= $(LEVELS_LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(LEVELS_VTS))_SS_nldm_220123.lib

# one session: report folder $(1), mode $(2), corner role $(3), SDC files $(4), the tile's SPEF $(5), Liberty $(6)
flat_session = mkdir -p $(1) && set -o pipefail && \
	FLAT_MODE=$(2) FLAT_ROLE=$(3) FLAT_CORNER=$(levels_corner_$(3)) FLAT_ROOT=$(FLOW_ROOT) FLAT_REPORTS=$(1) \
	FLAT_TOP=agnel_wb FLAT_BLOCK=wb_tile FLAT_COPIES=8 FLAT_CROSSINGS="clk cfg_clk" \
	FLAT_NETLISTS="$(TILE_SIGNOFF)/layout/final.v $(TOP_SIGNOFF)/layout/final.v" \
	FLAT_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$(levels_corner_$(3)).spef FLAT_BLOCK_SPEF="$(strip $(5))" \
	FLAT_LIBERTY="$(strip $(6))" FLAT_SDC="$(strip $(4))" \
	taskset -c $(LEVELS_CPUS) sta -no_init -no_splash -threads $(LEVELS_THREADS) -exit \
	$(FLOW_ROOT)/scripts/flat_timing.tcl 2>&1 | tee $(1)/flat.log

flat_default = $(call flat_session,$(LEVELS_BUILD)/flat/$(1)-$(2),$(1),$(2),flow/agnel_wb/$(1).sdc, \
	$(TILE_SIGNOFF)/parasitics/$(levels_corner_$(2)).spef,$(call levels_liberty,$(levels_corner_$(2))) $(BAND_LIBERTY))

ir_sum = taskset -c $(LEVELS_CPUS) $(PYTHON) $(FLOW_ROOT)/scripts/ir_sum.py --liberty $(IR_LIBERTY)

LEVELS_SESSIONS := $(foreach mode,$(LEVELS_MODES),$(addprefix $(mode)-,$(LEVELS_CORNERS)))

.PHONY: flat-timing ir-sum levels-faults $(addprefix flat-timing-,$(LEVELS_SESSIONS))

# keep the including makefile's default goal
levels_default_goal := $(.DEFAULT_GOAL)

# each mode and corner in a session of its own; every session runs, and the target fails if any failed
flat-timing:
	@status=0; \
	for session in $(LEVELS_SESSIONS); do \
	  $(MAKE) --no-print-directory flat-timing-$$session || { echo "flat timing $$session failed"; status=1; }; \
	done; \
	exit $$status

$(foreach mode,$(LEVELS_MODES),$(foreach corner,$(LEVELS_CORNERS),$(eval flat-timing-$(mode)-$(corner): ; \
	@$$(call flat_default,$(mode),$(corner)))))

ir-sum:
	@mkdir -p $(LEVELS_BUILD)/ir && set -o pipefail && \
	$(ir_sum) --tile $(TILE_SIGNOFF) --top $(TOP_SIGNOFF) | tee $(LEVELS_BUILD)/ir/ir_sum.txt

# each check must fail on its broken input; a broken input that passes fails the target
LEVELS_FAULTS := $(LEVELS_BUILD)/faults
IR_CASES := $(FLOW_ROOT)/tests/cases/ir
FLAT_CASES := $(FLOW_ROOT)/tests/cases/flat

# case $(1): run $(2), which must fail with a line that matches $(3)
levels_fault = if $(2) > $(LEVELS_FAULTS)/$(1).log 2>&1; then \
	  echo "levels-faults $(1): the check passed"; status=1; \
	elif found=$$(grep -m1 -E '$(3)' $(LEVELS_FAULTS)/$(1).log); then \
	  echo "levels-faults $(1): caught ($$found)"; \
	else \
	  echo "levels-faults $(1): failed without '$(3)', see $(LEVELS_FAULTS)/$(1).log"; status=1; \
	fi

# a copy of the small two-level case, tile and top, with one file replaced or removed
ir_case = rm -rf $(LEVELS_FAULTS)/$(1) && mkdir -p $(LEVELS_FAULTS) && cp -r $(IR_CASES)/base $(LEVELS_FAULTS)/$(1)
ir_case_sum = $(ir_sum) --tile $(LEVELS_FAULTS)/$(1)/tile --top $(LEVELS_FAULTS)/$(1)/top --copies 2

# flat timing in function mode at the slow corner, with the SDC $(2), the tile's SPEF $(3) and Liberty $(4)
flat_fault = $(call flat_session,$(LEVELS_FAULTS)/$(1),func,slow,$(2),$(3),$(4))
FLAT_SDC_FUNC := flow/agnel_wb/func.sdc
FLAT_SPEF_SLOW := $(TILE_SIGNOFF)/parasitics/SS.spef
FLAT_LIBERTY_SLOW := $(call levels_liberty,SS)
FLAT_INPUTS := $(TILE_SIGNOFF)/layout/final.v $(TOP_SIGNOFF)/layout/final.v $(FLAT_SPEF_SLOW) $(TOP_SIGNOFF)/parasitics/SS.spef

levels-faults:
	@status=0; \
	$(call ir_case,ir-line) && cp $(IR_CASES)/unparsed_line.voltage.csv $(LEVELS_FAULTS)/ir-line/top/ir/VDD.voltage.csv; \
	$(call levels_fault,ir-line,$(call ir_case_sum,ir-line),^FAIL .*VDD.voltage.csv:4: cannot parse); \
	$(call ir_case,ir-empty) && cp $(IR_CASES)/empty.voltage.csv $(LEVELS_FAULTS)/ir-empty/tile/ir/VSS.voltage.csv; \
	$(call levels_fault,ir-empty,$(call ir_case_sum,ir-empty),^FAIL .*VSS.voltage.csv is empty); \
	$(call ir_case,ir-rail) && rm $(LEVELS_FAULTS)/ir-rail/top/ir/VSS.voltage.csv; \
	$(call levels_fault,ir-rail,$(call ir_case_sum,ir-rail),^FAIL missing file .*top/ir/VSS.voltage.csv); \
	$(call ir_case,ir-over) && cp $(IR_CASES)/over_limit.voltage.csv $(LEVELS_FAULTS)/ir-over/top/ir/VDD.voltage.csv; \
	$(call levels_fault,ir-over,$(call ir_case_sum,ir-over),^FAIL VDD: summed worst); \
	if ! { $(foreach file,$(FLAT_INPUTS),test -f $(file) &&) true; }; then \
	  echo "levels-faults flat: cannot run without both levels' netlists and SS parasitics"; exit 1; \
	fi; \
	$(call levels_fault,flat-spef,$(call flat_fault,flat-spef,$(FLAT_SDC_FUNC),$(TILE_SIGNOFF)/parasitics/WC.spef, \
	  $(FLAT_LIBERTY_SLOW) $(BAND_LIBERTY)),^FAIL missing file .*WC.spef); \
	$(call levels_fault,flat-unlinked,$(call flat_fault,flat-unlinked,$(FLAT_SDC_FUNC),$(FLAT_SPEF_SLOW), \
	  $(FLAT_LIBERTY_SLOW)),^FAIL unlinked .*fakeregfile_128x64); \
	$(call levels_fault,flat-unannotated,$(call flat_fault,flat-unannotated,$(FLAT_SDC_FUNC),$(FLAT_CASES)/rst_only.spef, \
	  $(FLAT_LIBERTY_SLOW) $(BAND_LIBERTY)),^FAIL [0-9]+ unannotated drivers); \
	$(call levels_fault,flat-slack,$(call flat_fault,flat-slack,$(FLAT_SDC_FUNC) $(FLAT_CASES)/tight_clock.sdc,$(FLAT_SPEF_SLOW), \
	  $(FLAT_LIBERTY_SLOW) $(BAND_LIBERTY)),^FAIL slack setup -[5-9][0-9]{2}\.); \
	$(call levels_fault,flat-slew,$(call flat_fault,flat-slew,$(FLAT_SDC_FUNC) $(FLAT_CASES)/tight_slew.sdc,$(FLAT_SPEF_SLOW), \
	  $(FLAT_LIBERTY_SLOW) $(BAND_LIBERTY)),^FAIL slew: [0-9]{5}[0-9]* pins over); \
	exit $$status

.DEFAULT_GOAL := $(levels_default_goal)
