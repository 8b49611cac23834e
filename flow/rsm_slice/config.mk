# rsm_slice flow settings

export DESIGN_NAME = rsm_slice
export DESIGN_NICKNAME = rsm_slice
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
SLICE_FLOW := $(PROJECT_DIR)/flow/rsm_slice
COMMON_FLOW := $(PROJECT_DIR)/flow/common

# Sources and constraints
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/slice/*.sv)) \
                       $(PROJECT_DIR)/rtl/common/rsm_sram_256x64.sv
export SYNTH_HDL_FRONTEND = slang
export SLICE_CONSTRAINTS = $(PROJECT_DIR)/constraints/rsm_slice
export SDC_FILE = $(SLICE_CONSTRAINTS)/flow.sdc
export FLOW_SDC = $(SDC_FILE)

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Corners
# Synthesis maps at the slow corner, and the placer and resizer see both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The first threshold voltage named gives the flops and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export SYNTH_SCRIPT = $(COMMON_FLOW)/synth.tcl
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 4
export SCAN_ENABLE_PORT = scan_en

# Floorplan
# After the tree and repair the slice has about 6,760 um2 of standard cells. At 56% that needs
# 12,070 um2, and the four banks with their halos inside the core take 3,444 um2 more. The core
# is 136.944 x 113.4 um (2,536 sites by 420 rows, 12,085 um2 free), wider than tall, so that four
# slices in a row with the strip above make a block of about 3:1.
export DIE_AREA = 0 0 139.104 115.56
export CORE_AREA = 1.08 1.08 138.024 114.48
export PRE_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(COMMON_FLOW)/macro_pin_covers.tcl

# Placement
export PRE_IO_PLACEMENT_TCL = $(SLICE_FLOW)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M3 M5
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/global_place.tcl
export SCAN_CHAINS = clk 0 4
export POST_RESIZE_TCL = $(SLICE_FLOW)/place_repair.tcl
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0

# No pin swaps in timing repair
# The one pin swap of the routed run's clock tree stage changed the next state of
# u_replay.second[75]: sign-off's equivalence check passed on the placed slice and failed from
# the clock tree on, and the workload run on the final netlist returned a wrong entry bit.
export SKIP_PIN_SWAP = 1

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Clock tree, routing and final settings
include $(SLICE_FLOW)/route.mk
