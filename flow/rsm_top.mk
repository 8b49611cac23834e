# rsm_top flow through global placement and repair

TOP_CONFIG := $(abspath flow/rsm_top/config.mk)
TOP_WORK = $(abspath $(BUILD_DIR))/orfs
TOP_RESULTS = $(TOP_WORK)/results/asap7/rsm_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/rsm_top/base
TOP_HASHES = $(TOP_WORK)/hashes/rsm_top
TOP_SYNTH_V = $(TOP_RESULTS)/1_2_yosys.v
TOP_PLACED_ODB = $(TOP_RESULTS)/3_6_place_repair_timing.odb

# Placement and repair results depend on the thread count, so it is fixed here.
TOP_THREADS := 4

# The platform sets DONT_USE_CELLS with '=', so the list is given on the command line.
# DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# The slice abstract: its LEF and a Liberty view for each corner, from the slice flow's results.
TOP_SLICE_VIEWS ?= $(SLICE_RESULTS)

# Build the slice abstract first, unless views from elsewhere are named
TOP_SLICE_TARGET ?= $(if $(filter $(SLICE_RESULTS),$(TOP_SLICE_VIEWS)),slice-abstract)
TOP_SLICE_FILES = $(addprefix $(abspath $(TOP_SLICE_VIEWS))/,rsm_slice.lef rsm_slice_slow.lib rsm_slice_fast.lib)

# Run the flow's own steps one at a time, since its goals depend on each other in order and a
# parallel make above this one would otherwise start them together.
TOP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) \
  NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)'

# Stage inputs
# The slice abstract is an input of every stage from synthesis on.
TOP_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SETTINGS = flow/rsm_top/config.mk flow/rsm_top.mk constraints/rsm_top/func.sdc
TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_SETTINGS) flow/common/synth.tcl
TOP_FLOORPLAN_INPUTS = $(TOP_SETTINGS) $(addprefix flow/rsm_top/,outline.tcl floorplan.tcl macros.tcl \
  tapcell.tcl pdn.tcl pdn_post.tcl supplies.tcl)
TOP_PLACE_INPUTS = $(TOP_SETTINGS) $(addprefix flow/rsm_top/,ports.tcl reconnect.tcl supplies.tcl)
TOP_REPAIR_INPUTS = $(TOP_SETTINGS) $(addprefix flow/rsm_top/,clamps.tcl reconnect.tcl supplies.tcl)

# Run a stage when the content of its inputs has changed
# $(1) stage, $(2) inputs, $(3) hash of the stage before, $(4) output, $(5) ORFS targets
define top_stage
	@mkdir -p $(TOP_HASHES)
	@hash=$$( (echo "$(TOP_DONT_USE) $(TOP_THREADS)"; cat $(3); \
	  for file in $(2) $(TOP_SLICE_FILES); do echo "$$file"; cat "$$file"; done) | sha256sum | cut -d' ' -f1); \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat $(TOP_HASHES)/$(1).sha256 2>/dev/null)" ]; then \
	  echo "rsm_top $(1): inputs unchanged"; \
	else \
	  echo "rsm_top $(1): running"; \
	  rm -f $(TOP_HASHES)/$(1).sha256; \
	  $(TOP_ORFS) $(5) && echo "$$hash" > $(TOP_HASHES)/$(1).sha256; \
	fi
endef

.PHONY: top-synth top-floorplan top-place top-repair top-check top-image top-route-estimate

top-synth: $(TOP_SLICE_TARGET)
	$(call top_stage,synth,$(TOP_SYNTH_INPUTS),/dev/null,$(TOP_RESULTS)/1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth)

top-floorplan: top-synth
	$(call top_stage,floorplan,$(TOP_FLOORPLAN_INPUTS),$(TOP_HASHES)/synth.sha256,$(TOP_RESULTS)/2_floorplan.odb,do-floorplan)

top-place: top-floorplan
	$(call top_stage,place,$(TOP_PLACE_INPUTS),$(TOP_HASHES)/floorplan.sha256,$(TOP_RESULTS)/3_place.odb,do-place)

top-repair: top-place
	$(call top_stage,repair,$(TOP_REPAIR_INPUTS),$(TOP_HASHES)/place.sha256,$(TOP_PLACED_ODB),do-3_6_place_repair_timing)
	$(MAKE) --no-print-directory top-check

# Check the placed top against its constraints, macros and supplies
top-check:
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/check_placed.tcl) \
	  RUN_LOG_NAME_STEM=3_check CHECK_ODB=$(TOP_PLACED_ODB)

# Estimate the top's routing from the placed database
top-route-estimate: top-repair
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/rsm_top/route_estimate.tcl) \
	  RUN_LOG_NAME_STEM=3_route_estimate ESTIMATE_ODB=$(TOP_PLACED_ODB)

# Write a picture of the placed top
top-image:
	@mkdir -p $(abspath $(BUILD_DIR))/images
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/save_image.tcl) \
	  RUN_LOG_NAME_STEM=3_image IMAGE_ODB=$(TOP_PLACED_ODB) IMAGE_FILE=$(abspath $(BUILD_DIR))/images/rsm_top_placed.png
