# Vinca-RSM build

SHELL := /bin/bash
BUILD_DIR ?= build
SIGNOFF ?= signoff
LEVELS := rsm_slice rsm_top
JOBS ?= 8

export BUILD_DIR

.PHONY: help test ci model lint bench mutants flow-checks early floorplan-check images signoff views clean

help:
	@echo "make test        CI: lock, design, bench, mutants, slice flow to placement, early sign-off, floorplan check"
	@echo "make model       Murphi models of the spill protocol and the slice pipeline (outside CI)"
	@echo "make lint        Verilator lint of the RTL"
	@echo "make bench       the testbench through signoff, both levels"
	@echo "make signoff     every level from a clean checkout to GDS, then the whole sign-off and the project's scripts"
	@echo "make views       hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC"
	@echo "make images      pictures of the placed slice and top in $(BUILD_DIR)/images"

include flow/rsm_slice.mk
include flow/rsm_top.mk

# Protocol models
model:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	scripts/run_models.sh

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module rsm_top \
	  rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv rtl/macro_models/*.v

# Function checks through signoff
bench:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(JOBS) --only lock,design,bench --out $(BUILD_DIR)/signoff/$$level.bench || exit 1; \
	done

mutants:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(JOBS) --only lock,design,bench,mutants --out $(BUILD_DIR)/signoff/$$level.function || exit 1; \
	done

# Early sign-off on the placed slice and the synthesized top
early: slice-abstract top-synth
	$(SIGNOFF) run signoff/rsm_slice.toml -j $(JOBS) --early $(SLICE_PLACED_ODB) --out $(BUILD_DIR)/signoff/rsm_slice.early
	$(SIGNOFF) run signoff/rsm_top.toml -j $(JOBS) --early $(TOP_SYNTH_V) --out $(BUILD_DIR)/signoff/rsm_top.early

floorplan-check: slice-place
	openroad -exit -no_init -db $(SLICE_PLACED_ODB) scripts/check_floorplan.tcl
	openroad -exit -no_init -db $(SLICE_PLACED_ODB) scripts/check_slvt.tcl

# Pictures of the placed levels
images: slice-image top-image

# Run the function checks beside the flow, four cores each for signoff and eight for the flow
flow-checks: slice-place early floorplan-check

test:
	$(MAKE) --no-print-directory -j2 mutants flow-checks JOBS=4
	@echo "make test: all CI checks passed"

ci: test

clean:
	rm -rf $(BUILD_DIR)/signoff $(BUILD_DIR)/orfs
