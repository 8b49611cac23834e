# rsm_top settings from the clock tree on

# Clock tree
# The register files and the slice clock gates leave the tree before it is built. The register
# files join it beside the clock gates after, each through a buffer of its own, and the slice
# clock gates get a trunk of their own from the port, which reaches the slices ahead of the top's
# registers by about their insertion delay. The builder balances the top's own clock gates by
# their subtrees' delay, which the first routed top lacked (gated registers 160 ps behind the
# ungated ones). Timing repair runs in the post-tree hook.
export PRE_CTS_TCL = $(TOP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L"

# Hold margin after the tree
# The slices' timing models stand for their registers at the boundary, where flat timing reads a few
# picoseconds worse.
export HOLD_SLACK_MARGIN = 5

# Clock repair on the global route
# Leaf clock nets route on M2 and M3 where the tree was built for M5, and a few leaves span 60 to
# 140 um, so their pins exceed the clock slew bound once routed. A step of its own after global
# route (clock_eco.tcl, run from flow/rsm_top.mk) moves far registers to a nearer leaf of the
# same subtree or gives them a buffer, sizes up slow drivers and the register files' clock
# buffers, and routes the changed nets again. The same change after detailed routing made the
# router route the whole top again.

# Timing repair before detailed route
# The clock repair changes the tree after the stage's own timing repair, so timing is repaired
# once more on the database it writes.
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/drt_pre.tcl

# Timing ECO
# The fill cells of the port-buffer band join VDD_RT on the database the ECO writes. The first
# routed top had 5,112 fill and decap cells there on VDD_AON, and sign-off's grid check failed.
export ECO_SUPPLY_TCL = $(TOP_FLOW)/fill_supplies.tcl

# Final report and GDS
# The slice's own GDS is merged, and the register files have no layout.
export PRE_FINAL_REPORT_TCL = $(COMMON_FLOW)/layer_rc.tcl
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# Global route repair
# The slice's second routed run lost 40 ps between global and detailed route on long nets near
# the slew limit, and the top's nets are longer. Repair at global route rebuffers nets above
# 240 ps and aims setup 10 ps past zero.
export SLEW_MARGIN = 25
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_pre.tcl

# Final report
# The flow's own drop analysis looks for a supply named VDD, which the top does not have.
# Sign-off analyses VDD_AON, VDD_RT and VSS from the bump map.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
