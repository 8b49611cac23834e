# rsm_top flow

TOP_CONFIG := $(abspath flow/rsm_top/config.mk)
TOP_WORK = $(abspath $(BUILD_DIR))/orfs
TOP_RESULTS = $(TOP_WORK)/results/asap7/rsm_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/rsm_top/base
TOP_HASHES = $(TOP_WORK)/hashes/rsm_top
TOP_SYNTH_V = $(TOP_RESULTS)/1_2_yosys.v
TOP_PLACED_ODB = $(TOP_RESULTS)/3_place.odb

# Placement and repair results depend on the thread count, so it is fixed here.
TOP_THREADS := 6
# Detailed routing runs on twelve threads, the count on which the router has taken the 3:1 top to
# 0 violations (40 passes, about five hours). On a clean build it overlaps the slice's router
# (eight threads) for about two and a half hours, and the two then share the machine's 15 cores.
# The router's results depend on its thread count, so the count is hashed into the route stage
# and the stages after it, and not into the stages before.
TOP_ROUTE_THREADS := 12

# The platform sets DONT_USE_CELLS with '=', so the list is given on the command line.
# DFFHQx4 has no scan twin, and scan flops and clock gates stay usable for sizing. The weak xp
# cells stay barred as the platform has them, except the HB*xp67 delay cells, so that hold
# repair takes one delay cell where it would take several buffers.
TOP_DONT_USE := *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
  INVxp67* NAND2xp67* NOR2xp67* AOI31xp67* OAI31xp67* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# The slice abstract: its LEF and a Liberty view for each corner, from the slice flow's results.
TOP_SLICE_VIEWS ?= $(SLICE_RESULTS)

# Build the slice abstract first, unless views from elsewhere are named
TOP_SLICE_TARGET ?= $(if $(filter $(SLICE_RESULTS),$(TOP_SLICE_VIEWS)),slice-abstract)
TOP_SLICE_FILES = $(addprefix $(abspath $(TOP_SLICE_VIEWS))/,rsm_slice.lef rsm_slice_slow.lib rsm_slice_fast.lib)
# The slice's layout, merged into the top's GDS at the end. make signoff builds the top on the
# committed slice views while the slice is built, and names the GDS of the slice it built.
TOP_SLICE_GDS ?= $(abspath $(TOP_SLICE_VIEWS))/6_final.gds

# Run the flow's own steps one at a time, since its goals depend on each other in order and a
# parallel make above this one would otherwise start them together.
TOP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) SLICE_GDS=$(TOP_SLICE_GDS) \
  NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)'

# Stage inputs
# The slice abstract is an input of every stage from synthesis on, hashed by file name and
# content, so that the committed views and the same files from the slice's build give one hash.
# Of this file's own settings, the barred cells and the thread count shape the results, and they
# are hashed by themselves.
TOP_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SETTINGS = flow/rsm_top/config.mk constraints/rsm_top/flow.sdc constraints/rsm_top/func.sdc
TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_SETTINGS) flow/common/synth.tcl
TOP_FLOORPLAN_INPUTS = $(TOP_SETTINGS) flow/common/scan_swap.tcl scripts/bump_map.tcl $(addprefix flow/rsm_top/,outline.tcl \
  floorplan.tcl macros.tcl tapcell.tcl pdn.tcl pdn_post.tcl supplies.tcl) flow/common/macro_pin_covers.tcl
TOP_PLACE_INPUTS = $(TOP_SETTINGS) flow/common/scan_stitch.tcl flow/common/scan_order.tcl $(addprefix flow/rsm_top/,ports.tcl \
  global_place.tcl clamps_place.tcl place_repair.tcl reconnect.tcl supplies.tcl)
TOP_CTS_INPUTS = flow/rsm_top/route.mk flow/common/cts_pre.tcl flow/common/cts_post.tcl \
  flow/common/scan_reorder.tcl flow/common/scan_order.tcl \
  $(addprefix flow/rsm_top/,cts_pre.tcl cts_post.tcl slice_clocks.tcl port_clocks.tcl reconnect.tcl supplies.tcl)
TOP_GRT_INPUTS = flow/rsm_top/route.mk $(addprefix flow/rsm_top/,grt_pre.tcl clock_eco.tcl reconnect.tcl supplies.tcl)
TOP_ROUTE_INPUTS = flow/rsm_top/route.mk $(addprefix flow/rsm_top/,drt_pre.tcl supplies.tcl)
TOP_FINAL_INPUTS = flow/rsm_top/route.mk flow/common/layer_rc.tcl flow/common/eco.tcl flow/common/eco_hold.tcl \
  flow/rsm_top/fill_supplies.tcl flow/rsm_top/eco_removal.tcl constraints/rsm_top/shift.sdc \
  flow/common/power_vias.tcl $(TOP_SLICE_GDS)

# Run a stage when the content of its inputs has changed
# $(1) stage, $(2) inputs, $(3) hash of the stage before, $(4) output, $(5) ORFS targets,
# $(6) settings of this stage alone
define top_stage
	@mkdir -p $(TOP_HASHES)
	@hash=$$( (echo "$(TOP_DONT_USE) $(TOP_THREADS)$(if $(6), $(6))"; cat $(3); \
	  for file in $(2); do echo "$$file"; cat "$$file"; done; \
	  for file in $(TOP_SLICE_FILES); do basename "$$file"; cat "$$file"; done) | sha256sum | cut -d' ' -f1); \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat $(TOP_HASHES)/$(1).sha256 2>/dev/null)" ]; then \
	  echo "rsm_top $(1): inputs unchanged"; \
	else \
	  echo "rsm_top $(1): running"; \
	  rm -f $(TOP_HASHES)/$(1).sha256; \
	  $(TOP_ORFS) $(5) && echo "$$hash" > $(TOP_HASHES)/$(1).sha256; \
	fi
endef

.PHONY: top-synth top-floorplan top-place top-repair top-check top-image top-route-estimate \
  top-cts top-grt top-route top-final

top-synth: $(TOP_SLICE_TARGET)
	$(call top_stage,synth,$(TOP_SYNTH_INPUTS),/dev/null,$(TOP_RESULTS)/1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth)

top-floorplan: top-synth
	$(call top_stage,floorplan,$(TOP_FLOORPLAN_INPUTS),$(TOP_HASHES)/synth.sha256,$(TOP_RESULTS)/2_floorplan.odb,do-floorplan)

top-place: top-floorplan
	$(call top_stage,place,$(TOP_PLACE_INPUTS),$(TOP_HASHES)/floorplan.sha256,$(TOP_RESULTS)/3_place.odb,do-place)

top-repair: top-place
	$(MAKE) --no-print-directory top-check

top-cts: top-place
	$(call top_stage,cts,$(TOP_CTS_INPUTS),$(TOP_HASHES)/place.sha256,$(TOP_RESULTS)/4_cts.odb,do-4_1_cts do-4_cts)

# Global route and the clock repair, then detailed route as a stage of its own, so that a
# detailed route that is stopped starts again from the repaired global route.
top-grt: top-cts
	$(call top_stage,grt,$(TOP_GRT_INPUTS),$(TOP_HASHES)/cts.sha256,$(TOP_RESULTS)/5_1_grt.odb,\
	  do-5_1_grt run RUN_SCRIPT=$(abspath flow/rsm_top/clock_eco.tcl) RUN_LOG_NAME_STEM=5_1_clock_eco)

top-route: top-grt
	$(call top_stage,route,$(TOP_ROUTE_INPUTS),$(TOP_HASHES)/grt.sha256,$(TOP_RESULTS)/5_route.odb,\
	  NUM_CORES=$(TOP_ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,route threads $(TOP_ROUTE_THREADS))

# Timing ECO, the final database and report, and the GDS with the slices' layout merged
# The flavour swaps come first, then delay cells in front of the hold endpoints that the swaps
# left, routed again net by net, and last the flavour swaps that mend removal in shift.
# The hold step works to -2 ps, because its router reworks the whole die (about 80 minutes a pass
# on six threads) and the margin is spent before detailed route instead. The flow's constraints
# hold the clk scan inputs 50 ps longer than sign-off's (flow.sdc, Scan inputs into the slices):
# the two endpoints that the swaps left on the top routed with the legal slice trunk,
# u_slice1/scan_in[2] and scan_in[3] at -1.5 and -1.2 ps on the flow's extraction, read +50.7 ps
# of hold at FF in sign-off.
TOP_ECO_HOLD_MARGIN := -2
top-final: top-route
	$(call top_stage,final,$(TOP_FINAL_INPUTS),$(TOP_HASHES)/route.sha256,$(TOP_RESULTS)/6_final.gds,\
	  run RUN_SCRIPT=$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=6_1_eco && \
	  $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/eco_hold.tcl) RUN_LOG_NAME_STEM=6_1_eco_hold \
	    ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) && \
	  $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/rsm_top/eco_removal.tcl) RUN_LOG_NAME_STEM=6_1_eco_removal \
	    ECO_REMOVAL_SDC=$(abspath constraints/rsm_top/shift.sdc) && \
	  $(TOP_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,\
	  hold margin $(TOP_ECO_HOLD_MARGIN))

# Check the placed top against its constraints, macros and supplies
top-check:
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/check_placed.tcl) \
	  RUN_LOG_NAME_STEM=3_check CHECK_ODB=$(TOP_PLACED_ODB)

# Check a top database against each timed mode's constraints
# iso is left out, because there the slices' outputs are clamped to constants by design and the
# paths behind them are left unconstrained.
TOP_CHECK_ODB ?= $(TOP_PLACED_ODB)
.PHONY: top-check-modes
top-check-modes:
	for mode in func shift; do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/check_placed.tcl) RUN_LOG_NAME_STEM=3_check_$$mode \
	    CHECK_ODB=$(TOP_CHECK_ODB) CHECK_SDC=$(abspath constraints/rsm_top)/$$mode.sdc || exit 1; \
	done

# Estimate the top's routing from the placed database
top-route-estimate: top-repair
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/rsm_top/route_estimate.tcl) \
	  RUN_LOG_NAME_STEM=3_route_estimate ESTIMATE_ODB=$(TOP_PLACED_ODB)

# Write a picture of the placed top
top-image:
	@mkdir -p $(abspath $(BUILD_DIR))/images
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/save_image.tcl) \
	  RUN_LOG_NAME_STEM=3_image IMAGE_ODB=$(TOP_PLACED_ODB) IMAGE_FILE=$(abspath $(BUILD_DIR))/images/rsm_top_placed.png

# Write a picture of the routed top
.PHONY: top-image-final
top-image-final:
	@mkdir -p $(abspath $(BUILD_DIR))/images
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/save_image.tcl) \
	  RUN_LOG_NAME_STEM=6_image IMAGE_ODB=$(TOP_FINAL_ODB) IMAGE_FILE=$(abspath $(BUILD_DIR))/images/rsm_top_routed.png

# Write the top's abstract and its timing model for each corner, each in a session of its own
TOP_FINAL_SPEF = $(TOP_RESULTS)/6_final.spef
top_view = run RUN_SCRIPT=$(abspath flow/common/$(1)) RUN_LOG_NAME_STEM=$(2) VIEW_ODB=$(TOP_RESULTS)/6_final.odb
top_model = $(call top_view,write_model.tcl,6_model_$(1)) VIEW_CORNER=$(1) VIEW_SPEF=$(TOP_FINAL_SPEF) \
  VIEW_SDC=$(abspath constraints/rsm_top/model.sdc) VIEW_LIB=$(TOP_RESULTS)/rsm_top_$(1).lib \
  VIEW_MACRO_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib $(abspath $(TOP_SLICE_VIEWS))/rsm_slice_$(1).lib"
TOP_VIEW_INPUTS = flow/common/write_abstract.tcl flow/common/write_model.tcl constraints/rsm_top/model.sdc

.PHONY: top-views
top-views: top-final
	$(call top_stage,abstract,$(TOP_VIEW_INPUTS),$(TOP_HASHES)/final.sha256,$(TOP_RESULTS)/rsm_top.lef,\
	  $(call top_view,write_abstract.tcl,6_abstract) VIEW_LEF=$(TOP_RESULTS)/rsm_top.lef)
	$(call top_stage,model_slow,$(TOP_VIEW_INPUTS),$(TOP_HASHES)/final.sha256,$(TOP_RESULTS)/rsm_top_slow.lib,$(call top_model,slow))
	$(call top_stage,model_fast,$(TOP_VIEW_INPUTS),$(TOP_HASHES)/final.sha256,$(TOP_RESULTS)/rsm_top_fast.lib,$(call top_model,fast))
	$(call top_stage,model_typical,$(TOP_VIEW_INPUTS),$(TOP_HASHES)/final.sha256,$(TOP_RESULTS)/rsm_top_typical.lib,\
	  $(call top_model,typical))

# Report clock arrivals at the slice pins and the port registers, each mode and corner in a session of its own
CLOCK_REPORT_ODB ?= $(TOP_RESULTS)/6_final.odb
CLOCK_REPORT_SPEF ?= $(if $(filter %6_final.odb,$(CLOCK_REPORT_ODB)),$(TOP_FINAL_SPEF))
CLOCK_REPORTS = $(abspath $(BUILD_DIR))/clock_report

.PHONY: top-clock-report
top-clock-report:
	@mkdir -p $(CLOCK_REPORTS)
	for mode in func iso shift; do for corner in slow fast typical; do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) RUN_LOG_NAME_STEM=clock_$${mode}_$${corner} \
	    CLOCK_ODB=$(CLOCK_REPORT_ODB) CLOCK_SPEF=$(CLOCK_REPORT_SPEF) CLOCK_GLOBAL_ROUTE=$(CLOCK_GLOBAL_ROUTE) \
	    CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
	    > $(CLOCK_REPORTS)/$${mode}_$${corner}.log 2>&1 || { tail -5 $(CLOCK_REPORTS)/$${mode}_$${corner}.log; exit 1; }; \
	  grep -E '^(Clock arrivals|Top registers|Register clock|Macro clock|Port registers|  port register|Slice)' $(CLOCK_REPORTS)/$${mode}_$${corner}.log; \
	done; done

# Estimate the static IR drop of each supply net from the bumps, on the placed top or another database
IR_ESTIMATE_ODB ?= $(TOP_PLACED_ODB)
IR_ESTIMATE_SOURCES ?= signoff/rsm_top.bumps.toml
IR_ESTIMATE_OUT ?= $(abspath $(BUILD_DIR))/ir_estimate

.PHONY: top-ir-estimate
top-ir-estimate:
	@mkdir -p $(IR_ESTIMATE_OUT)
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath scripts/ir_estimate.tcl) RUN_LOG_NAME_STEM=ir_estimate \
	  IR_ODB=$(abspath $(IR_ESTIMATE_ODB)) IR_SOURCES=$(abspath $(IR_ESTIMATE_SOURCES)) IR_OUT=$(IR_ESTIMATE_OUT) \
	  > $(IR_ESTIMATE_OUT)/ir_estimate.log 2>&1 || { tail -5 $(IR_ESTIMATE_OUT)/ir_estimate.log; exit 1; }
	grep -E '^(Sources|Standard cells|Macros|IR )' $(IR_ESTIMATE_OUT)/ir_estimate.log
