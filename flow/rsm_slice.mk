# rsm_slice flow

SLICE_CONFIG := $(abspath flow/rsm_slice/config.mk)
SLICE_WORK = $(abspath $(BUILD_DIR))/orfs
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/rsm_slice/base
SLICE_LOGS = $(SLICE_WORK)/logs/asap7/rsm_slice/base
SLICE_HASHES = $(SLICE_WORK)/hashes/rsm_slice
SLICE_PLACED_ODB = $(SLICE_RESULTS)/3_place.odb
SLICE_FINAL_ODB = $(SLICE_RESULTS)/6_final.odb

# The abstract comes from the placed slice in CI and from the routed one for sign-off.
SLICE_ABSTRACT_STAGE ?= place
SLICE_ABSTRACT_ODB = $(if $(filter final,$(SLICE_ABSTRACT_STAGE)),$(SLICE_FINAL_ODB),$(SLICE_PLACED_ODB))
SLICE_ABSTRACT_SPEF = $(if $(filter final,$(SLICE_ABSTRACT_STAGE)),$(SLICE_RESULTS)/6_final.spef)

# Pin the thread count, because placement and repair depend on it.
SLICE_THREADS := 8

# The platform sets DONT_USE_CELLS with '=', so the list is given on the command line.
# DFFHQx4 has no scan twin, and scan flops and clock gates stay usable for sizing. The weak xp
# cells stay barred as the platform has them, except the HB*xp67 delay cells, so that hold
# repair takes one delay cell where it would take several buffers.
SLICE_DONT_USE := *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
  INVxp67* NAND2xp67* NOR2xp67* AOI31xp67* OAI31xp67* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# Run the flow's own steps one at a time, since its goals depend on each other in order and a
# parallel make above this one would otherwise start them together.
SLICE_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) \
  NUM_CORES=$(SLICE_THREADS) DONT_USE_CELLS='$(SLICE_DONT_USE)'

# Stage inputs
SLICE_RTL = $(sort $(wildcard rtl/slice/*.sv)) rtl/common/rsm_sram_256x64.sv
SLICE_SETTINGS = flow/rsm_slice/config.mk constraints/rsm_slice/flow.sdc constraints/rsm_slice/func.sdc
SLICE_SYNTH_INPUTS = $(SLICE_RTL) $(SLICE_SETTINGS) flow/common/synth.tcl
SLICE_FLOORPLAN_INPUTS = $(SLICE_SETTINGS) flow/common/scan_swap.tcl flow/rsm_slice/macros.tcl \
  flow/rsm_slice/pdn.tcl flow/common/macro_pin_covers.tcl
SLICE_PLACE_INPUTS = $(SLICE_SETTINGS) flow/rsm_slice/pins.tcl flow/rsm_slice/global_place.tcl \
  flow/common/scan_stitch.tcl flow/common/scan_order.tcl flow/rsm_slice/place_repair.tcl
SLICE_CTS_INPUTS = flow/rsm_slice/route.mk flow/common/cts_pre.tcl flow/common/cts_post.tcl \
  flow/common/scan_reorder.tcl flow/common/scan_order.tcl
SLICE_ROUTE_INPUTS = flow/rsm_slice/route.mk flow/rsm_slice/grt_pre.tcl
SLICE_FINAL_INPUTS = flow/rsm_slice/route.mk flow/common/layer_rc.tcl flow/common/eco.tcl flow/common/power_vias.tcl

# Run a stage when the content of its inputs has changed
# $(1) stage, $(2) inputs, $(3) hash of the stage before, $(4) output, $(5) ORFS targets
define slice_stage
	@mkdir -p $(SLICE_HASHES)
	@hash=$$( (echo "$(SLICE_DONT_USE) $(SLICE_THREADS)"; cat $(3); \
	  for file in $(2); do echo "$$file"; cat "$$file"; done) | sha256sum | cut -d' ' -f1); \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat $(SLICE_HASHES)/$(1).sha256 2>/dev/null)" ]; then \
	  echo "rsm_slice $(1): inputs unchanged"; \
	else \
	  echo "rsm_slice $(1): running"; \
	  rm -f $(SLICE_HASHES)/$(1).sha256; \
	  $(SLICE_ORFS) $(5) && echo "$$hash" > $(SLICE_HASHES)/$(1).sha256; \
	fi
endef

# One view session on the abstract's database
# $(1) script, $(2) log name
slice_view = run RUN_SCRIPT=$(abspath flow/common/$(1)) RUN_LOG_NAME_STEM=$(2) VIEW_ODB=$(SLICE_ABSTRACT_ODB) \
  VIEW_SPEF=$(SLICE_ABSTRACT_SPEF)
SLICE_ABSTRACT_HASH = $(SLICE_HASHES)/$(SLICE_ABSTRACT_STAGE).sha256

.PHONY: slice-synth slice-floorplan slice-place slice-check slice-image slice-abstract \
  slice-cts slice-route slice-final

slice-synth:
	$(call slice_stage,synth,$(SLICE_SYNTH_INPUTS),/dev/null,$(SLICE_RESULTS)/1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth)

slice-floorplan: slice-synth
	$(call slice_stage,floorplan,$(SLICE_FLOORPLAN_INPUTS),$(SLICE_HASHES)/synth.sha256,$(SLICE_RESULTS)/2_floorplan.odb,do-floorplan)

slice-place: slice-floorplan
	$(call slice_stage,place,$(SLICE_PLACE_INPUTS),$(SLICE_HASHES)/floorplan.sha256,$(SLICE_PLACED_ODB),do-place)
	$(MAKE) --no-print-directory slice-check

slice-cts: slice-place
	$(call slice_stage,cts,$(SLICE_CTS_INPUTS),$(SLICE_HASHES)/place.sha256,$(SLICE_RESULTS)/4_cts.odb,do-4_1_cts do-4_cts)

slice-route: slice-cts
	$(call slice_stage,route,$(SLICE_ROUTE_INPUTS),$(SLICE_HASHES)/cts.sha256,$(SLICE_RESULTS)/5_route.odb,\
	  do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Timing ECO, the final database and report, and the GDS
# The ECO takes the place of the flow's metal fill step, which the platform leaves out.
slice-final: slice-route
	$(call slice_stage,final,$(SLICE_FINAL_INPUTS),$(SLICE_HASHES)/route.sha256,$(SLICE_RESULTS)/6_final.gds,\
	  run RUN_SCRIPT=$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=6_1_eco \
	  do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

# Write the abstract for the top
# The LEF and each corner's timing model come from sessions of their own. The top's flow times
# with the slow and fast models, and sign-off also reads the typical one for power.
slice-abstract: slice-$(SLICE_ABSTRACT_STAGE)
	$(call slice_stage,abstract,flow/common/write_abstract.tcl,$(SLICE_ABSTRACT_HASH),$(SLICE_RESULTS)/rsm_slice.lef,\
	  $(call slice_view,write_abstract.tcl,4_abstract) VIEW_LEF=$(SLICE_RESULTS)/rsm_slice.lef)
	$(call slice_stage,model_slow,flow/common/write_model.tcl constraints/rsm_slice/model.sdc,$(SLICE_ABSTRACT_HASH),\
	  $(SLICE_RESULTS)/rsm_slice_slow.lib,$(call slice_view,write_model.tcl,4_model_slow) VIEW_CORNER=slow \
	  VIEW_SDC=$(abspath constraints/rsm_slice/model.sdc) VIEW_LIB=$(SLICE_RESULTS)/rsm_slice_slow.lib)
	$(call slice_stage,model_fast,flow/common/write_model.tcl constraints/rsm_slice/model.sdc,$(SLICE_ABSTRACT_HASH),\
	  $(SLICE_RESULTS)/rsm_slice_fast.lib,$(call slice_view,write_model.tcl,4_model_fast) VIEW_CORNER=fast \
	  VIEW_SDC=$(abspath constraints/rsm_slice/model.sdc) VIEW_LIB=$(SLICE_RESULTS)/rsm_slice_fast.lib)
	$(call slice_stage,model_typical,flow/common/write_model.tcl constraints/rsm_slice/model.sdc,$(SLICE_ABSTRACT_HASH),\
	  $(SLICE_RESULTS)/rsm_slice_typical.lib,$(call slice_view,write_model.tcl,4_model_typical) VIEW_CORNER=typical \
	  VIEW_SDC=$(abspath constraints/rsm_slice/model.sdc) VIEW_LIB=$(SLICE_RESULTS)/rsm_slice_typical.lib)

# Check the placed slice against its constraints, macros and supplies
slice-check:
	$(SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/common/check_placed.tcl) \
	  RUN_LOG_NAME_STEM=3_check CHECK_ODB=$(SLICE_PLACED_ODB)

# Check a slice database against each timed mode's constraints
SLICE_CHECK_ODB ?= $(SLICE_PLACED_ODB)
SLICE_CHECK_SDCS ?= $(abspath constraints/rsm_slice/func.sdc constraints/rsm_slice/shift.sdc)
.PHONY: slice-check-modes
slice-check-modes:
	for sdc in $(SLICE_CHECK_SDCS); do \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/common/check_placed.tcl) RUN_LOG_NAME_STEM=3_check_$$(basename $$sdc .sdc) \
	    CHECK_ODB=$(SLICE_CHECK_ODB) CHECK_SDC=$$sdc || exit 1; \
	done

# Write a picture of the placed slice
slice-image:
	@mkdir -p $(abspath $(BUILD_DIR))/images
	$(SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/common/save_image.tcl) \
	  RUN_LOG_NAME_STEM=3_image IMAGE_ODB=$(SLICE_PLACED_ODB) IMAGE_FILE=$(abspath $(BUILD_DIR))/images/rsm_slice_placed.png

# Write a picture of the routed slice
.PHONY: slice-image-final
slice-image-final:
	@mkdir -p $(abspath $(BUILD_DIR))/images
	$(SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/common/save_image.tcl) \
	  RUN_LOG_NAME_STEM=6_image IMAGE_ODB=$(SLICE_FINAL_ODB) IMAGE_FILE=$(abspath $(BUILD_DIR))/images/rsm_slice_routed.png
