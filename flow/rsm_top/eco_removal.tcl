# Removal ECO in shift on the routed database
# In shift the tester drives rst_n and presetn as ordinary inputs (shift.sdc, minimum input delay
# 0), and rst_n also reaches the asynchronous pins of its synchronizer directly. The flow's
# constraints release the resets through their synchronizers and drop their hold, so no repair
# step times removal there: the top routed with the legal slice trunk read -30.7 ps at SS into
# u_clk_reset_sync.sync_stage1 in sign-off. This step reads the shift constraints and slows the
# buffers between a reset port and each asynchronous pin that misses removal, by swapping them to
# a slower flavour of the same footprint and pin layout, so every wire stays as routed. Only a
# buffer whose every start point is the reset port is swapped: in func and iso such a buffer
# carries the reset alone, whose hold is false there and whose one-period bound keeps about 1 ns.
# It runs on the database that the hold step wrote and writes it back. With no removal below the
# margin it changes nothing.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
# The port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(ECO_REMOVAL_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(PRE_FINAL_REPORT_TCL)]} {
  source $::env(PRE_FINAL_REPORT_TCL)
}

# The swap ECO's extraction serves, since a swap changes no wire
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.spef
}

set block [ord::get_db_block]
set db [ord::get_db]
# Removal kept at every asynchronous pin, and the setup and recovery kept in shift
set margin 5.0
set floor 2.0
set flavours {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_SL}

proc slack {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}
proc slower {master} {
  global flavours db
  set name [$master getName]
  foreach flavour [lrange $flavours 1 end] {
    if {[string match *$flavour $name]} {
      set slower [lindex $flavours [expr {[lsearch $flavours $flavour] - 1}]]
      set found [$db findMaster [string range $name 0 end-[string length $flavour]]$slower]
      return [expr {$found eq "NULL" ? "" : $found}]
    }
  }
  return ""
}
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
proc removal_report {label} {
  puts "Removal ECO $label: shift setup WNS [format %.1f [slack max]] ps, min WNS [format %.1f [slack min]] ps,\
    [sta::endpoint_violation_count min] min endpoints below 0"
}

removal_report "before"
set setup_floor [expr {min($floor, [slack max])}]

# Collect the asynchronous pins below the margin whose path starts at a port
# The paths are read to names first, since a later timing query invalidates their objects.
set found {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {$margin - 0.001}]] {
  set pins [[$path_end path] pins]
  set endpoint [get_full_name [lindex $pins 0]]
  set start [lindex $pins end]
  if {![regexp {/(RESETN|SETN)$} $endpoint] || ![$start is_top_level_port]} continue
  set outputs {}
  foreach pin $pins {
    if {[get_property $pin direction] eq "output"} {
      lappend outputs [get_full_name $pin]
    }
  }
  lappend found [list $endpoint [get_full_name $start] $outputs]
}
set work {}
foreach item $found {
  lassign $item endpoint port outputs
  set cells {}
  foreach pin_name $outputs {
    set cell [get_cells -quiet -of_objects [get_pins $pin_name]]
    if {$cell eq ""} continue
    # Every start point of the cell's inputs must be the port
    set starts [lsort -unique [lmap p [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] \
      -startpoints_only -flat] {get_full_name $p}]]
    if {$starts ne [list $port]} {
      puts "Removal ECO: [get_full_name $cell] also carries [join $starts {, }], left as it is"
      continue
    }
    lappend cells [get_full_name $cell]
  }
  puts "Removal ECO: $endpoint from $port at [format %.1f [get_property [get_pins $endpoint] slack_min]] ps,\
    buffers [join $cells {, }]"
  lappend work [list $endpoint $cells]
}

# Slow the buffers, nearest the endpoint first, a flavour at a time
array set master_before {}
set swaps 0
foreach item $work {
  lassign $item endpoint_name cells
  set endpoint [get_pins $endpoint_name]
  for {set round 1} {$round <= 2} {incr round} {
    foreach name $cells {
      if {[get_property $endpoint slack_min] >= $margin} break
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 981 "Removal ECO: no instance $name in the database"
      }
      set next [slower [$inst getMaster]]
      if {$next eq ""} continue
      set before [$inst getMaster]
      if {[pin_shapes $before] ne [pin_shapes $next] || [$before getWidth] != [$next getWidth]} {
        utl::error FLW 980 "Removal ECO: $name from [$before getName] to [$next getName] changes its footprint"
      }
      $inst swapMaster $next
      if {[slack max] < $setup_floor} {
        $inst swapMaster $before
        continue
      }
      if {![info exists master_before($name)]} {
        set master_before($name) [$before getName]
      }
      incr swaps
      puts "Removal ECO: $name [$before getName] to [$next getName],\
        $endpoint_name at [format %.1f [get_property $endpoint slack_min]] ps"
    }
  }
  if {[get_property $endpoint slack_min] < $margin} {
    puts "Removal ECO: $endpoint_name left at [format %.1f [get_property $endpoint slack_min]] ps"
  }
}
removal_report "after"

if {$swaps == 0} {
  puts "Removal ECO: no swap, database unchanged"
  exit
}
set file [open $::env(RESULTS_DIR)/6_1_removal_swaps.txt w]
foreach name [lsort [array names master_before]] {
  puts $file [list $name $master_before($name) [[[$block findInst $name] getMaster] getName]]
}
close $file
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "Removal ECO: [array size master_before] cells changed flavour, written to 6_1_fill.odb"
