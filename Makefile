# Vinca-RSM build

SHELL := /bin/bash
BUILD_DIR ?= build
SIGNOFF ?= signoff
LEVELS := rsm_slice rsm_top
JOBS ?= 8

export BUILD_DIR

.PHONY: help test ci model lint bench mutants flow-checks early floorplan-check images signoff views clean \
  final-checks check-cases power-cycle clamp-check bumps scan-shift flat-timing

help:
	@echo "make test        CI: lock, design, bench, mutants, slice flow to placement, early sign-off, floorplan check"
	@echo "make model       Murphi models of the spill protocol and the slice pipeline (outside CI)"
	@echo "make lint        Verilator lint of the RTL"
	@echo "make bench       the testbench through signoff, both levels"
	@echo "make signoff     every level from a clean checkout to GDS, then the whole sign-off and the project's scripts"
	@echo "make views       hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC"
	@echo "make check-cases the project's own checks on bad inputs, each of which must fail"
	@echo "make images      pictures of the placed and routed slice and top in $(BUILD_DIR)/images"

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
	  $(SIGNOFF) run signoff/$$level.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/$$level.function || exit 1; \
	done

# Early sign-off on the placed slice and the synthesized top
early: slice-abstract top-synth
	$(SIGNOFF) run signoff/rsm_slice.toml -j $(JOBS) --early $(SLICE_PLACED_ODB) --out $(BUILD_DIR)/signoff/rsm_slice.early
	$(SIGNOFF) run signoff/rsm_top.toml -j $(JOBS) --early $(TOP_SYNTH_V) --out $(BUILD_DIR)/signoff/rsm_top.early

floorplan-check: slice-place
	openroad -exit -no_init -db $(SLICE_PLACED_ODB) scripts/check_floorplan.tcl
	openroad -exit -no_init -db $(SLICE_PLACED_ODB) scripts/check_slvt.tcl
	SCAN_CHAINS="$(SLICE_SCAN_CHAINS)" openroad -exit -no_init -db $(SLICE_PLACED_ODB) scripts/check_scan.tcl

# Whole sign-off
# Every level is built to GDS and the command runs on each level with every check. The project's
# own checks follow. Each result is kept with its exit status, and the summary fails on any failure
# or missing result.
# The top is built on the slice views committed in flow/rsm_slice/views while the slice is built
# beside it, since the two in a row take longer than the machine is known to stay up. The views
# that the slice build writes must equal the committed ones, or the run stops before the top's
# final stage; make slice-views-commit then takes the new views, and the top is built again.
# The top's final stage merges the GDS of the slice built here, and the slice's sign-off run, which
# the top's level check reads, comes before the top's.
SLICE_SCAN_CHAINS = clk 0 4
TOP_SCAN_CHAINS = clk 16 2 pclk 18 1
FINAL_CHECKS = $(BUILD_DIR)/final_checks
TOP_FINAL_ODB = $(TOP_RESULTS)/6_final.odb
SLICE_VIEWS_COMMITTED = flow/rsm_slice/views
SLICE_VIEW_FILES = rsm_slice.lef rsm_slice_slow.lib rsm_slice_fast.lib
SIGNOFF_TOP = TOP_SLICE_VIEWS=$(SLICE_VIEWS_COMMITTED) TOP_SLICE_GDS=$(SLICE_RESULTS)/6_final.gds
FINAL_CHECK_NAMES = slice_views rsm_slice.signoff rsm_top.signoff slice_floorplan slice_slvt top_slvt top_channels \
  slice_modes top_modes slice_scan top_scan slice_cells top_cells clamps power_cycle power_cycle_netlist slice_scan_shift top_scan_shift flat_timing \
  check_cases

# Run one check and keep its output and exit status
# $(1) name, $(2) command
define final_check
	@mkdir -p $(FINAL_CHECKS)
	@echo "$(1): running"
	@$(2) > $(FINAL_CHECKS)/$(1).log 2>&1; status=$$?; echo $$status > $(FINAL_CHECKS)/$(1).status; \
	  echo "$(1): exit status $$status"
endef

.PHONY: signoff-slice signoff-top-route signoff-top-final slice-views-check slice-views-commit

signoff:
	rm -rf $(FINAL_CHECKS)
	$(MAKE) --no-print-directory -j2 signoff-slice signoff-top-route
	$(MAKE) --no-print-directory -j2 signoff-slice-run signoff-top-final
	$(call final_check,rsm_top.signoff,$(SIGNOFF) run signoff/rsm_top.toml -j $(JOBS))
	$(MAKE) --no-print-directory final-checks SLICE_ABSTRACT_STAGE=final $(SIGNOFF_TOP)
	scripts/signoff_summary.sh $(FINAL_CHECKS) $(FINAL_CHECK_NAMES)

# The slice to its views and the bump map, then its views against the committed ones
signoff-slice:
	$(MAKE) --no-print-directory slice-abstract SLICE_ABSTRACT_STAGE=final
	$(MAKE) --no-print-directory bumps
	$(call final_check,slice_views,scripts/check_views_match.sh $(SLICE_VIEWS_COMMITTED) $(SLICE_RESULTS) $(SLICE_VIEW_FILES))
	@test "$$(cat $(FINAL_CHECKS)/slice_views.status)" = 0 || { cat $(FINAL_CHECKS)/slice_views.log; exit 1; }

# The top to detailed route on the committed slice views
signoff-top-route:
	$(MAKE) --no-print-directory top-route $(SIGNOFF_TOP)

# The slice's sign-off run, and the top's final stage with the slice's GDS
.PHONY: signoff-slice-run
signoff-slice-run:
	$(call final_check,rsm_slice.signoff,$(SIGNOFF) run signoff/rsm_slice.toml -j $(JOBS))

signoff-top-final:
	$(MAKE) --no-print-directory top-final $(SIGNOFF_TOP)

# The views the slice build has written, compared with the committed ones
slice-views-check:
	scripts/check_views_match.sh $(SLICE_VIEWS_COMMITTED) $(SLICE_RESULTS) $(SLICE_VIEW_FILES)

# Take the slice views of the routed slice into the repository, after make slice-abstract
# SLICE_ABSTRACT_STAGE=final; the folder's README says which commit's inputs they come from.
slice-views-commit:
	@test -f $(SLICE_HASHES)/abstract.sha256 || { echo "slice-views-commit: no slice abstract in $(SLICE_RESULTS)"; exit 1; }
	@for corner in slow fast; do grep -q "model of rsm_slice from .*/6_final.odb" $(SLICE_LOGS)/4_model_$$corner.log || \
	  { echo "slice-views-commit: the $$corner model is not from the routed slice"; exit 1; }; done
	cd $(SLICE_RESULTS) && cp $(SLICE_VIEW_FILES) $(abspath $(SLICE_VIEWS_COMMITTED))/
	scripts/check_views_match.sh $(SLICE_VIEWS_COMMITTED) $(SLICE_RESULTS) $(SLICE_VIEW_FILES)

# The project's own checks on the final databases
final-checks:
	$(call final_check,slice_floorplan,openroad -exit -no_init -db $(SLICE_FINAL_ODB) scripts/check_floorplan.tcl)
	$(call final_check,slice_slvt,openroad -exit -no_init -db $(SLICE_FINAL_ODB) scripts/check_slvt.tcl)
	$(call final_check,top_slvt,openroad -exit -no_init -db $(TOP_FINAL_ODB) scripts/check_slvt.tcl)
	$(call final_check,top_channels,openroad -exit -no_init -db $(TOP_FINAL_ODB) scripts/check_channels.tcl)
	$(call final_check,slice_modes,$(MAKE) --no-print-directory slice-check-modes SLICE_CHECK_ODB=$(SLICE_FINAL_ODB))
	$(call final_check,top_modes,$(MAKE) --no-print-directory top-check-modes TOP_CHECK_ODB=$(TOP_FINAL_ODB))
	$(call final_check,slice_scan,env SCAN_CHAINS="$(SLICE_SCAN_CHAINS)" \
	  openroad -exit -no_init -db $(SLICE_FINAL_ODB) scripts/check_scan.tcl)
	$(call final_check,top_scan,env SCAN_CHAINS="$(TOP_SCAN_CHAINS)" \
	  openroad -exit -no_init -db $(TOP_FINAL_ODB) scripts/check_scan.tcl)
	$(call final_check,slice_cells,openroad -exit -no_init -db $(SLICE_FINAL_ODB) scripts/report_cells.tcl)
	$(call final_check,top_cells,openroad -exit -no_init -db $(TOP_FINAL_ODB) scripts/report_cells.tcl)
	$(call final_check,clamps,scripts/check_clamps.tcl $(TOP_RESULTS)/6_final.v \
	  --slice-lib $(abspath $(TOP_SLICE_VIEWS))/rsm_slice_slow.lib)
	$(call final_check,power_cycle,scripts/power_cycle.sh --out $(BUILD_DIR)/power_cycle)
	$(call final_check,power_cycle_netlist,scripts/power_cycle.sh --top-netlist $(TOP_RESULTS)/6_final.v \
	  --slice-netlist $(SLICE_RESULTS)/6_final.v --out $(BUILD_DIR)/power_cycle_netlist)
	$(call final_check,slice_scan_shift,scripts/scan_shift.sh --level rsm_slice \
	  --slice-netlist $(SLICE_RESULTS)/6_final.v --out $(BUILD_DIR)/scan_shift/rsm_slice)
	$(call final_check,top_scan_shift,scripts/scan_shift.sh --level rsm_top --slice-netlist $(SLICE_RESULTS)/6_final.v \
	  --top-netlist $(TOP_RESULTS)/6_final.v --out $(BUILD_DIR)/scan_shift/rsm_top)
	$(call final_check,flat_timing,scripts/flat_timing.sh --from signoff --out $(BUILD_DIR)/flat_timing)
	$(call final_check,check_cases,$(MAKE) --no-print-directory check-cases)

# The project's own checks on bad inputs
# The databases are read only. Every case must exit non-zero with its expected line, and the
# target fails at the end if any case passed or failed for another reason.
CASES = $(BUILD_DIR)/check_cases
CASES_SLICE_ODB ?= $(SLICE_PLACED_ODB)
CASES_TOP_ODB ?= $(TOP_PLACED_ODB)
CASE_OPENROAD = openroad -threads 1 -exit -no_init -db

# Flat timing of a small generated design
# $(1) its folder
case_flat = env FLAT_JOBS=1 FLAT_THREADS=1 FLAT_SDC=$(1)/case.sdc scripts/flat_timing.sh --modes func --corners slow \
  --top-netlist $(1)/rsm_top.v --slice-netlist $(1)/rsm_slice.v --slice-spef $(1)/rsm_slice.spef --out $(CASES)/flat_timing

# Run one case that must fail
# $(1) name, $(2) line expected in its output, $(3) command
define bad_case
	@$(3) > $(CASES)/$(1).log 2>&1; status=$$?; line=$$(grep -m 1 -e '$(2)' $(CASES)/$(1).log); \
	  if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "$(1): exit status $$status, $$line"; \
	  else echo "$(1): UNEXPECTED, exit status $$status (see $(CASES)/$(1).log)"; touch $(CASES)/unexpected; fi
endef

check-cases:
	rm -rf $(CASES)
	mkdir -p $(CASES)
	for case in bank_turned outline_square utilization_high slvt_high chain_cut no_cells; do \
	  CASE=$$case CASE_OUT=$(CASES)/$$case.odb openroad -threads 1 -exit -no_init -db $(CASES_SLICE_ODB) \
	    tests/cases/odb_case.tcl > $(CASES)/$$case.odb.log 2>&1 || exit 1; \
	done
	CASE=channel_wide CASE_OUT=$(CASES)/channel_wide.odb openroad -threads 1 -exit -no_init -db $(CASES_TOP_ODB) \
	  tests/cases/odb_case.tcl > $(CASES)/channel_wide.odb.log 2>&1
	python3 tests/cases/clamp_netlist.py $(CASES)/clamp_good.v --liberty $(CASES)/rsm_slice_ports.lib
	python3 tests/cases/scan_netlist.py $(CASES)/scan_link.v --fault link
	python3 tests/cases/scan_netlist.py $(CASES)/scan_enable.v --fault enable
	python3 tests/cases/flat_timing_case.py $(CASES)/flat --period 10
	python3 tests/cases/flat_timing_case.py $(CASES)/flat_unclocked --period 0
	tests/cases/summary_folder.sh $(CASES)/summary
	mkdir -p $(CASES)/views_changed
	cd $(SLICE_VIEWS_COMMITTED) && cp $(SLICE_VIEW_FILES) $(abspath $(CASES))/views_changed/
	sed -i 's/^  SIZE \(.*\) ;$$/  SIZE \1 ; # changed/' $(CASES)/views_changed/rsm_slice.lef
	$(call bad_case,floorplan_bank_turned,FAIL .* is R0. not MY,$(CASE_OPENROAD) $(CASES)/bank_turned.odb scripts/check_floorplan.tcl)
	$(call bad_case,floorplan_aspect,FAIL block aspect,$(CASE_OPENROAD) $(CASES)/outline_square.odb scripts/check_floorplan.tcl)
	$(call bad_case,ir_estimate_no_source,no source point for VDD_AON,$(MAKE) --no-print-directory top-ir-estimate \
	  TOP_SLICE_VIEWS=$(SLICE_RESULTS) IR_ESTIMATE_ODB=$(CASES_TOP_ODB) IR_ESTIMATE_SOURCES=tests/cases/ir_sources_no_aon.toml \
	  IR_ESTIMATE_OUT=$(abspath $(CASES))/ir_estimate)
	$(call bad_case,modes_scan_en_port,Placed design check failed,$(MAKE) --no-print-directory slice-check-modes \
	  SLICE_CHECK_ODB=$(abspath $(CASES_SLICE_ODB)) SLICE_CHECK_SDCS=$(abspath tests/cases/shift_scan_en_port.sdc))
	$(call bad_case,floorplan_utilization,FAIL utilization,$(CASE_OPENROAD) $(CASES)/utilization_high.odb scripts/check_floorplan.tcl)
	$(call bad_case,slvt,FAIL SLVT share above the limit,$(CASE_OPENROAD) $(CASES)/slvt_high.odb scripts/check_slvt.tcl)
	$(call bad_case,channels,FAIL channel between,$(CASE_OPENROAD) $(CASES)/channel_wide.odb scripts/check_channels.tcl)
	$(call bad_case,scan_chain_cut,FAIL chain .* breaks after,env SCAN_CHAINS="$(SLICE_SCAN_CHAINS)" \
	  $(CASE_OPENROAD) $(CASES)/chain_cut.odb scripts/check_scan.tcl)
	$(call bad_case,cells_none,FAIL no standard cells,$(CASE_OPENROAD) $(CASES)/no_cells.odb scripts/report_cells.tcl)
	$(call bad_case,clamps_bypass_tied,clamp-check: violation,scripts/check_clamps.tcl tests/cases/clamp_bypass_tied.v \
	  --slice-lib $(abspath $(CASES))/rsm_slice_ports.lib)
	$(call bad_case,power_cycle_iso_early,turned unknown,scripts/power_cycle.sh --fault iso_early --out $(CASES)/power_cycle)
	$(call bad_case,power_cycle_no_x,known output bits while VDD_RT is off,scripts/power_cycle.sh --fault no_x \
	  --out $(CASES)/power_cycle)
	$(call bad_case,scan_shift_link,chain 1 reaches 0 scan inputs,env SCAN_SHIFT_THREADS=1 scripts/scan_shift.sh \
	  --level rsm_slice --slice-netlist $(CASES)/scan_link.v --out $(CASES)/scan_shift)
	$(call bad_case,scan_shift_enable,chain 1: MISMATCH,env SCAN_SHIFT_THREADS=1 scripts/scan_shift.sh \
	  --level rsm_slice --slice-netlist $(CASES)/scan_enable.v --out $(CASES)/scan_shift)
	$(call bad_case,flat_timing_slack,negative slack in 1 of 1 sessions,$(call case_flat,$(CASES)/flat) \
	  --top-spef $(CASES)/flat/rsm_top.spef)
	$(call bad_case,flat_timing_no_spef,missing input,$(call case_flat,$(CASES)/flat) --top-spef $(CASES)/flat/absent.spef)
	$(call bad_case,flat_timing_unclocked,no setup path is timed,$(call case_flat,$(CASES)/flat_unclocked) \
	  --top-spef $(CASES)/flat_unclocked/rsm_top.spef)
	$(call bad_case,flat_timing_unannotated,loaded drivers have no parasitics,env FLAT_UNANNOTATED_LIMIT=0 \
	  $(call case_flat,$(CASES)/flat) --top-spef $(CASES)/flat/rsm_top.spef)
	$(call bad_case,ir_map_no_voltage,has no voltage column,python3 scripts/ir_map.py tests/cases/ir_no_voltage.csv \
	  --out $(CASES)/ir_map.png)
	$(call bad_case,ir_map_bad_line,line 3 can.t be read,python3 scripts/ir_map.py tests/cases/ir_bad_line.csv \
	  --out $(CASES)/ir_map.png)
	$(call bad_case,ir_map_nan,line 3 holds a value that is not a number,python3 scripts/ir_map.py \
	  tests/cases/ir_nan.csv --out $(CASES)/ir_map.png)
	$(call bad_case,slice_views_changed,FAIL rsm_slice.lef differs,scripts/check_views_match.sh \
	  $(SLICE_VIEWS_COMMITTED) $(CASES)/views_changed $(SLICE_VIEW_FILES))
	$(call bad_case,summary_failed,FAIL failed_check,scripts/signoff_summary.sh $(CASES)/summary good_check failed_check)
	$(call bad_case,summary_missing,FAIL absent_check: no result,scripts/signoff_summary.sh $(CASES)/summary \
	  good_check absent_check)
	$(call bad_case,summary_open,OPEN rsm_top.signoff,scripts/signoff_summary.sh $(CASES)/summary \
	  rsm_slice.signoff rsm_top.signoff)
	$(call bad_case,summary_empty,FAIL usage,scripts/signoff_summary.sh $(CASES)/summary)
	@if [ -e $(CASES)/unexpected ]; then echo "check-cases: some cases did not fail as expected"; exit 1; fi
	@echo "check-cases: every case failed as expected"

# Scan shift simulation through every chain of both final netlists
scan-shift:
	scripts/scan_shift.sh --level rsm_slice --slice-netlist $(SLICE_RESULTS)/6_final.v --out $(BUILD_DIR)/scan_shift/rsm_slice
	scripts/scan_shift.sh --level rsm_top --slice-netlist $(SLICE_RESULTS)/6_final.v \
	  --top-netlist $(TOP_RESULTS)/6_final.v --out $(BUILD_DIR)/scan_shift/rsm_top

# Flat timing across the hierarchy, from sign-off's netlists and parasitics
flat-timing:
	scripts/flat_timing.sh --from signoff --out $(BUILD_DIR)/flat_timing

# Four-state power-cycle simulation of the top in Icarus
power-cycle:
	scripts/power_cycle.sh --out $(BUILD_DIR)/power_cycle

# The same simulation on the top's netlist with the slice's netlist in its four instances
TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
.PHONY: power-cycle-netlist
power-cycle-netlist:
	scripts/power_cycle.sh --top-netlist $(TOP_NETLIST) --slice-netlist $(SLICE_NETLIST) \
	  --out $(BUILD_DIR)/power_cycle_netlist

# Clamp netlist check, on the synthesized top or another netlist given as TOP_CLAMP_NETLIST
TOP_CLAMP_NETLIST ?= $(TOP_SYNTH_V)
clamp-check:
	scripts/check_clamps.tcl $(TOP_CLAMP_NETLIST) --slice-lib $(abspath $(TOP_SLICE_VIEWS))/rsm_slice_slow.lib

# Hand-off views of both levels, gathered in one folder
VIEWS = $(BUILD_DIR)/views

views:
	$(MAKE) --no-print-directory slice-abstract top-views SLICE_ABSTRACT_STAGE=final
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/rsm_slice $(VIEWS)/rsm_top $(VIEWS)/upf
	cd $(SLICE_RESULTS) && cp 6_final.gds 6_final.v 6_final.spef rsm_slice.lef rsm_slice_slow.lib \
	  rsm_slice_fast.lib rsm_slice_typical.lib $(abspath $(VIEWS))/rsm_slice/
	cp constraints/rsm_slice/func.sdc constraints/rsm_slice/shift.sdc $(VIEWS)/rsm_slice/
	cd $(TOP_RESULTS) && cp 6_final.gds 6_final.v 6_final.spef rsm_top.lef rsm_top_slow.lib \
	  rsm_top_fast.lib rsm_top_typical.lib $(abspath $(VIEWS))/rsm_top/
	cp constraints/rsm_top/func.sdc constraints/rsm_top/iso.sdc constraints/rsm_top/shift.sdc $(VIEWS)/rsm_top/
	cp upf/rsm.upf $(VIEWS)/upf/
	@echo "Hand-off views in $(VIEWS)"

# Read the views back as an integrator would: the top's netlist with the slice's LEF and Liberty,
# the SPEF and each mode's SDC, at SS and FF. The second part must fail: its SDC names a port that
# the top does not have.
.PHONY: views-readback
views-readback:
	for mode in func iso shift; do for corner in slow fast; do \
	  scripts/views_readback.sh --views $(VIEWS) --mode $$mode --corner $$corner --out $(BUILD_DIR)/views_readback || exit 1; \
	done; done
	@if scripts/views_readback.sh --views $(VIEWS) --sdc tests/cases/readback_unmatched.sdc \
	  --out $(BUILD_DIR)/views_readback/case > $(BUILD_DIR)/views_readback/case.log 2>&1; then \
	  echo "views-readback: the unmatched-port case passed, which it must not"; exit 1; \
	else grep -m 1 "warnings or errors" $(BUILD_DIR)/views_readback/case.log; echo "views-readback: the unmatched-port case failed as it must"; fi

# Bump map and the IR sources of both levels, written from the slice's LEF
# make signoff writes them again from the slice it has built, so commit them after it.
# The channel, band and strip sizes are the top flow's own settings. The slice is analysed at
# u_slice2's offset, whose VSS drop was the largest of the four PSM estimates on the routed slice
# (2.46 mV, the others within 0.01 mV).
top_setting = $(shell sed -n 's/^export $(1) = //p' flow/rsm_top/config.mk)

bumps:
	@mkdir -p $(BUILD_DIR)/bumps
	tclsh scripts/bump_map.tcl $(SLICE_RESULTS)/rsm_slice.lef $(call top_setting,SLICE_CHANNEL) \
	  $(call top_setting,BAND_ROWS) $(call top_setting,STRIP_HEIGHT) signoff/rsm_top.bumps.toml \
	  signoff/rsm_slice.bumps.toml $(BUILD_DIR)/bumps u_slice2

# Pictures of the placed levels
images: slice-image top-image
	$(MAKE) --no-print-directory slice-image-final top-image-final

# Run the function checks beside the flow, four cores each for signoff and eight for the flow
flow-checks: slice-place early floorplan-check
	$(MAKE) --no-print-directory slice-check-modes

test:
	$(MAKE) --no-print-directory -j2 mutants flow-checks JOBS=4
	@echo "make test: all CI checks passed"

ci: test

clean:
	rm -rf $(BUILD_DIR)/signoff $(BUILD_DIR)/orfs
