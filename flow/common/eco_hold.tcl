# Hold ECO on the routed database
# The flavour swaps of the ECO before this step cannot mend a hold path whose cells are all of the
# slowest flavour: the first routed 3:1 top kept 58 endpoints down to -16.5 ps after them. This
# step puts a delay cell in front of each such endpoint, places the new cells in free rows with
# every other cell locked, and routes again only the nets whose pins changed. It runs on the
# database that the swap ECO wrote and writes it back. With no hold endpoint below the margin it
# changes nothing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 5_route.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(PRE_FINAL_REPORT_TCL)]} {
  source $::env(PRE_FINAL_REPORT_TCL)
}

set block [ord::get_db_block]
set margin $::env(HOLD_SLACK_MARGIN)
if {[env_var_exists_and_non_empty ECO_HOLD_MARGIN]} {
  set margin $::env(ECO_HOLD_MARGIN)
}
# Setup that an endpoint keeps after its delay cell
set setup_floor 2.0
# Delay cells from the smallest delay up, all of the slowest flavour
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Delay cells in front of one endpoint at most
set max_chain 3
# Setup room below which no delay cell is tried
set min_room 8.0

proc hold_slack {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}
proc setup_slack {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}
proc pin_slack {pin kind} {
  return [get_property $pin slack_$kind]
}

# Read the parasitics for each corner
# The swap ECO's extraction serves, since a swap changes no wire. Extraction in this session
# would drop the router's patch wires from the database that the step writes, and the router
# then starts again from the global route.
proc read_parasitics {spef} {
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}

proc hold_report {label} {
  puts "Hold ECO $label: setup WNS [format %.1f [setup_slack]] ps, hold WNS [format %.1f [hold_slack]] ps,\
    [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints"
}

read_parasitics $::env(RESULTS_DIR)/5_eco.spef
hold_report "before"
if {[hold_slack] >= $margin} {
  puts "Hold ECO: no endpoint below the $margin ps margin, database unchanged"
  exit
}

# Collect the failing endpoints
# An endpoint is a register, clock gate or block input pin; a port takes no cell in front of it.
set ends {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {$margin - 0.001}]] {
  set pin [lindex [[$path_end path] pins] 0]
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    puts "Hold ECO: $name is a port, left as it is"
    continue
  }
  if {![info exists seen($name)]} {
    set seen($name) 1
    lappend ends [list $name $pin $iterm]
  }
}
puts "Hold ECO: [llength $ends] endpoints below the $margin ps margin"

# Keep every cell where it is, and the fill cells out of the way
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental

# Put delay cells in front of each endpoint until it meets the margin
# The new net has no parasitics until it is routed, so the step extracts again at the end and
# reports what the routed result reads.
set db [ord::get_db]
set added 0
set skipped {}
set held_ends {}
set changed_nets {}
set index 0
foreach item $ends {
  lassign $item name pin iterm
  # At the pin: the legalizer takes the cell out of a block's outline to the nearest free site
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    utl::error FLW 973 "Hold ECO: $name has no pin shape"
  }
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  for {set chain 0} {$chain < $max_chain && [pin_slack $pin min] < $margin} {incr chain} {
    set net [$iterm getNet]
    set before_hold [pin_slack $pin min]
    # A net held dont_touch takes no cell: at the top these are the traversal nets from the
    # VDD_RT port buffers to the slice pins, where an always-on delay cell would need a clamp.
    if {[$net isDoNotTouch]} {
      lappend held_ends "$name (hold [format %.1f $before_hold] ps, net [$net getName] held dont_touch)"
      break
    }
    set room [expr {[pin_slack $pin max] - $setup_floor}]
    if {$room < $min_room} {
      lappend skipped "$name (hold [format %.1f $before_hold] ps, setup room [format %.1f $room] ps)"
      break
    }
    incr index
    set buffer_name hold_eco_$index
    set net_name hold_eco_net_$index
    insert_buffer -buffer_cell [lindex $delay_cells 0] -net [$net getName] -load_pins [list $pin] \
      -location $location -buffer_name $buffer_name -net_name $net_name
    # insert_buffer may append a number to the names given, so the cell is found by its output
    set buffer NULL
    set new_net [$iterm getNet]
    if {$new_net ne $net} {
      foreach driver [$new_net getITerms] {
        if {[$driver isOutputSignal]} {
          set buffer [$driver getInst]
        }
      }
    }
    if {$buffer eq "NULL"} {
      utl::error FLW 970 "Hold ECO: no delay cell inserted in front of $name"
    }
    # Size the delay cell up while hold is short and setup keeps its floor
    foreach cell [lrange $delay_cells 1 end] {
      if {[pin_slack $pin min] >= $margin} break
      set previous [$buffer getMaster]
      $buffer swapMaster [$db findMaster $cell]
      if {[pin_slack $pin max] < $setup_floor} {
        $buffer swapMaster $previous
        break
      }
    }
    incr added
    lappend changed_nets [$net getName] [[$iterm getNet] getName]
    puts "Hold ECO: [[$buffer getMaster] getName] in front of $name, hold [format %.1f $before_hold] ->\
      [format %.1f [pin_slack $pin min]] ps, setup [format %.1f [pin_slack $pin max]] ps"
  }
}
puts "Hold ECO: $added delay cells added"
foreach item $skipped {
  puts "Hold ECO: no room for a delay cell in front of $item"
}
foreach item $held_ends {
  puts "Hold ECO: no delay cell in front of $item"
}

# Leave the database as it is when no cell went in
# The router below reworks the whole die on every pass, so it runs only for a change.
if {$added == 0} {
  puts "Hold ECO: no delay cell added, database unchanged"
  exit
}

# Place the new cells and give the rows their fill again
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
filler_placement $::env(FILL_CELLS)

# Connect the supplies of the new cells
# global_connect leaves cells held dont_touch alone, so the hold is lifted while it runs. The
# level's own hook then connects what its rules cannot.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
if {[env_var_exists_and_non_empty ECO_SUPPLY_TCL]} {
  set routed_block $block
  source $::env(ECO_SUPPLY_TCL)
}

# Route the changed nets again
# The wires of a net that lost a load to a delay cell still reach the load's pin, so they go.
foreach net_name [lsort -unique $changed_nets] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set arguments [list -output_drc $::env(REPORTS_DIR)/6_1_hold_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
  lappend arguments -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
  lappend arguments -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route {*}$arguments
if {![design_is_routed]} {
  utl::error FLW 971 "Hold ECO: the design has unrouted nets after the ECO route"
}
set file [open $::env(REPORTS_DIR)/6_1_hold_drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
if {$violations > 0} {
  utl::error FLW 972 "Hold ECO: $violations routing violations after the ECO route"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "Hold ECO: $added delay cells written to 6_1_fill.odb"

# Report on the routed result, after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_1_hold.spef
write_spef $spef
read_parasitics $spef
hold_report "after"
