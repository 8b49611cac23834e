# Before detailed route

# Repair timing on the changed clock tree
# The clock repair at the end of the global route stage moves registers between leaves and adds
# and sizes tree buffers, which moved hold by up to 32 ps on the rebuilt top. A repair in that
# session, after the changes, stopped with EST-0104 (inconsistent parasitics state), so it runs
# here on the database as written, with the global route stage's margins.
source [file join [file dirname [info script]] supplies.tcl]
set ::env(SETUP_SLACK_MARGIN) 10
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts [format "Before detailed route: setup WNS %.1f ps, hold WNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
repair_timing_helper
global_route -start_incremental
detailed_placement
reconnect_supplies
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "Before detailed route, repaired: setup WNS %.1f ps, hold WNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
