# rsm_slice settings from the clock tree on

# Clock tree
# The SRAM clock pins leave the tree before it is built and join it beside the clock gates after,
# each through a buffer of its own.
# Timing repair then runs in the post-tree hook, against constraints read with the tree built.
export PRE_CTS_TCL = $(COMMON_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(COMMON_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Clock buffers
# Left to choose, the tree builder used BUFx24 throughout, 1,148 of them and 500 um2 of the slice.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Trim the delay chain that the tree builder puts ahead of the ungated registers
export CTS_TRIM_REGISTER_DELAY = 1

# Hold margin after the tree
# Flat timing of a block inside the top reads hold 4 to 6 ps worse than the block alone.
export HOLD_SLACK_MARGIN = 5

# Final report
export PRE_FINAL_REPORT_TCL = $(COMMON_FLOW)/layer_rc.tcl

# Global route repair
# The second routed run lost 40 ps on the reset tree between global and detailed route, most of
# it on long nets near the slew limit (97 ps of wire on one of them, 290 ps at its far pin).
# Repair at global route rebuffers nets above 240 ps and aims setup 10 ps past zero.
export SLEW_MARGIN = 25
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/grt_pre.tcl
