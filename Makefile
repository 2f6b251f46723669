SHELL := /bin/bash
.ONESHELL:
.SHELLFLAGS := -e -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR ?= /tmp
PYTHON ?= python3
THREADS ?= 4

BUILD := build
CI_OUT := $(BUILD)/ci

-include mk/flow.mk
-include mk/top.mk
-include mk/model.mk
-include mk/route.mk
-include mk/repair.mk
-include mk/checks.mk
-include mk/sims.mk
-include mk/levels.mk
-include mk/signoff.mk
-include mk/pictures.mk
-include mk/views.mk

.PHONY: ci bench bench-tile bench-top mutants model-test early early-tile clean

ci: model-test bench mutants checks-faults flow-wb_tile-check flow-wb_tile-placed-check early flow-agnel_wb-floorplan-check

bench: bench-tile bench-top

bench-tile:
	signoff run signoff/wb_tile.toml --only lock,design,bench --out $(CI_OUT)/tile-bench

bench-top: band-liberty
	signoff run signoff/agnel_wb.toml --only lock,design,bench,coverage --out $(CI_OUT)/top-bench

mutants: band-liberty
	signoff run signoff/agnel_wb.toml --only mutants --out $(CI_OUT)/top-mutants
	signoff run signoff/wb_tile.toml --only mutants --out $(CI_OUT)/tile-mutants

model-test:
	$(PYTHON) -m pytest -q model

early: early-tile early-top

early-tile: flow-wb_tile-place
	signoff run signoff/wb_tile.toml --early $(call flow_results,wb_tile)/3_place.odb --out $(CI_OUT)/tile-early

clean:
	rm -rf $(BUILD)/*
