# Before detailed route

# Repair timing on the changed clock tree
# The clock repair at the end of the global route stage moves registers between leaves and adds
# and sizes tree buffers, which moved hold by up to 32 ps on the rebuilt top. A repair in that
# session, after the changes, stopped with EST-0104 (inconsistent parasitics state), so it runs
# here on the database as written, with the global route stage's setup margin.
source [file join [file dirname [info script]] supplies.tcl]
set ::env(SETUP_SLACK_MARGIN) 10
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts [format "Before detailed route: setup WNS %.1f ps, hold WNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Repair with a hold margin of 10 ps
# Hold fell by up to 6 ps between this repair and the routed database on the last routed top,
# and the hold step after routing reroutes the whole top, so the margin is spent here.
set ::env(HOLD_SLACK_MARGIN) 10
repair_timing_helper
global_route -start_incremental

# Slow the port buffers of hold-bound slice inputs on the global route
# Each traversal input passes exactly one buffer in the top, so its hold can be met only by that
# buffer's cell. The clock tree stage chose delay cells on placement parasitics, and on the global
# route 350 more request pins fell below 10 ps, the worst at -6.2 ps, all with over 370 ps of
# setup, and the response-ready pins came close to 0. A pin below 15 ps, which leaves room for the
# detailed route, takes the slowest delay cell that keeps 30 ps of its setup. The swaps follow
# the repair, which stops on stale parasitics (EST-0104) after an incremental route in this
# session, and are routed with its changes.
set slowed 0
set delay_cells {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
foreach slice [get_cells -filter "ref_name == rsm_slice"] {
  foreach pin [get_pins -of_objects $slice -filter "direction == input"] {
    if { ![string match trv_* [get_property $pin lib_pin_name]] || [get_property $pin slack_min] >= 15 } {
      continue
    }
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    set original [get_property $driver ref_name]
    if { [lsearch $delay_cells $original] >= 0 } {
      continue
    }

    # Take the slowest delay cell that leaves the pin 30 ps of setup
    foreach cell $delay_cells {
      replace_cell $driver $cell
      if { [get_property $pin slack_max] >= 30 } {
        incr slowed
        break
      }
      replace_cell $driver $original
    }
  }
}
puts "Traversal port buffers made delay cells for hold at the slice pins: $slowed"

# Legalize and route the changes
detailed_placement
reconnect_supplies
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "Before detailed route, repaired: setup WNS %.1f ps, hold WNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
