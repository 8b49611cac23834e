# rsm_top settings from the clock tree on

# Clock tree
# The register files leave the tree before it is built and join the register tree after.
# The tree builder reads each slice's insertion delay from its timing model and reaches the
# slice's clock pin that much earlier. Timing repair runs in the post-tree hook.
export PRE_CTS_TCL = $(COMMON_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Hold margin after the tree
# The slices' timing models stand for their registers at the boundary, where flat timing reads a few
# picoseconds worse.
export HOLD_SLACK_MARGIN = 8

# Final report and GDS
# The slice's own GDS is merged, and the register files have no layout.
export PRE_FINAL_REPORT_TCL = $(COMMON_FLOW)/layer_rc.tcl
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fake.*
