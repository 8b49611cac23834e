# rsm_top flow settings

export DESIGN_NAME = rsm_top
export DESIGN_NICKNAME = rsm_top
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
TOP_FLOW := $(PROJECT_DIR)/flow/rsm_top
COMMON_FLOW := $(PROJECT_DIR)/flow/common

# Slice abstract
# The slice is a hardened block. Its LEF and one Liberty view for each corner come from the slice flow.
SLICE_VIEWS ?= $(PROJECT_DIR)/build/orfs/results/asap7/rsm_slice/base
export SLICE_LEF ?= $(SLICE_VIEWS)/rsm_slice.lef
export SLICE_SLOW_LIB ?= $(SLICE_VIEWS)/rsm_slice_slow.lib
export SLICE_FAST_LIB ?= $(SLICE_VIEWS)/rsm_slice_fast.lib
export SLICE_GDS ?= $(SLICE_VIEWS)/6_final.gds

# Sources and constraints
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SYNTH_HDL_FRONTEND = slang
export TOP_CONSTRAINTS = $(PROJECT_DIR)/constraints/rsm_top
export SDC_FILE = $(TOP_CONSTRAINTS)/flow.sdc
export FLOW_SDC = $(SDC_FILE)

# Macro views
REGFILE_LEF = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
REGFILE_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(REGFILE_LEF) $(SLICE_LEF)
export ADDITIONAL_LIBS = $(REGFILE_LIB) $(SLICE_SLOW_LIB)

# Corners
# Synthesis maps at the slow corner. The fakeregfile has a typical view only, which serves both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(REGFILE_LIB) $(SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(REGFILE_LIB) $(SLICE_FAST_LIB)

# Synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export SYNTH_SCRIPT = $(COMMON_FLOW)/synth.tcl
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 4
export SCAN_ENABLE_PORT = scan_en

# Scan flops replace the plain ones before the floorplan
export PRE_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl

# Floorplan
# The outline follows from the slice's LEF, the channel between slices, the band rows and the strip height.
export SLICE_CHANNEL = 5
export BAND_ROWS = 8
# The strip is sized from the east-west wires that cross the macro columns. The global route of
# the 49.68 um strip overflowed over the write-combining macros, where 1,880 nets cross against
# about 1,470 tracks, and 64.8 um gives about 2,100.
export STRIP_HEIGHT = 64.8
OUTLINE := $(shell tclsh $(TOP_FLOW)/outline.tcl $(SLICE_LEF) $(SLICE_CHANNEL) $(BAND_ROWS) $(STRIP_HEIGHT))
export DIE_AREA = $(wordlist 1,4,$(OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(OUTLINE))
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_post.tcl

# Reports
# The flow's per-stage timing reports on the whole top take longer than the stages they report on.
export SKIP_REPORT_METRICS = 1

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1

# No routability mode in global placement
# On the 3:1 outline the placer's congestion estimate never reached its target, inflated the
# cells by 100 to 220% and once diverged (GPL-0305). Without it the placed top routed globally
# with no overflow (M4 26.5%, M6 24.2%).
export GPL_ROUTABILITY_DRIVEN = 0
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/ports.tcl
# Timing-driven placement, repair_design and repair_timing all add buffers, and each step's new
# cells are connected to their supplies before its database is written.
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place.tcl
export SCAN_CHAINS = clk 16 2 pclk 18 1
export POST_RESIZE_TCL = $(TOP_FLOW)/place_repair.tcl
# A clamp's slice input is a held net, so repair may neither swap a clamp's pins nor clone it.
# It may still resize the clamps and buffer their shared enable.
export SKIP_PIN_SWAP = 1
export SKIP_GATE_CLONING = 1
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree, routing and final settings
include $(TOP_FLOW)/route.mk
