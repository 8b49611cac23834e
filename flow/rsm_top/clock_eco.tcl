# Clock repair after global route

# Read the global route
# Leaf clock nets route on M2 and M3 while the tree was built for M5's resistance, and a few
# leaves span 60 to 140 um. Their pins are mended here, before detailed routing, because the same
# change on the routed top made the router route the whole top again. The database is written
# back under its own name for detailed route to read.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] supplies.tcl]

# Set the bounds at SS
# Register and macro clock pins are held to 50 ps at SS against sign-off's 60 ps at TT. The
# tree's own buffer inputs may reach 120 ps, since the buffer restores the edge.
set pin_bound 50.0
set buffer_bound 120.0
set far_um 25.0
set leaf_fanout 16

# Helpers
proc eco_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}
proc eco_is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
# The tree's own cells: buffers, delay cells and the builder's dummy loads
proc eco_is_tree_cell { inst } {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}
proc eco_pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc eco_slew { iterm } {
  set pin [sta::find_pin [eco_pin_name $iterm]]
  if { $pin eq "NULL" || $pin eq "" } {
    return ""
  }
  set slew [get_property $pin slew_max_rise]
  if { ![string is double -strict $slew] } {
    return ""
  }
  return $slew
}
proc eco_xy { iterm } {
  lassign [$iterm getAvgXY] ok x y
  if { !$ok } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}
proc eco_distance { a b } {
  lassign $a ax ay
  lassign $b bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}
# The gated or ungated root of a clock net, and its depth below it in buffers
proc eco_root { net } {
  set depth 0
  while { $depth < 64 } {
    set driver [eco_driver $net]
    if { $driver eq "" || ![eco_is_buffer [$driver getInst]] } {
      return [list [$net getName] $depth]
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr depth
  }
  return [list [$net getName] $depth]
}
# Nets the step leaves alone: the slice trunk and its delay cells, and nets into a slice
proc eco_kept { net } {
  set driver [eco_driver $net]
  if { $driver eq "" } {
    return 1
  }
  if { [regexp {^clkbuf_(slice|top_root_delay)} [[$driver getInst] getName]] } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] eq "rsm_slice" } {
      return 1
    }
  }
  return 0
}

# Count the sinks a net has now
proc eco_fanout { net } {
  return [expr { [llength [$net getITerms]] - 1 }]
}

# The worst slew at a net's pins, and how many are above their bound
proc eco_net_slew { net pin_bound buffer_bound } {
  set over 0
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set slew [eco_slew $iterm]
    if { $slew eq "" } {
      continue
    }
    set bound [expr { [eco_is_tree_cell [$iterm getInst]] ? $buffer_bound : $pin_bound }]
    if { $slew > $bound } {
      incr over
    }
    set worst [expr { max($worst, $slew) }]
  }
  return [list $over $worst]
}

# The clock nets the step may change, and the leaves by subtree and depth
proc eco_clock_nets { block } {
  set clock_nets {}
  set leaves [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" || [eco_kept $net] } {
      continue
    }
    lappend clock_nets $net
    set driver [eco_driver $net]
    if { ![eco_is_buffer [$driver getInst]] } {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] && ![eco_is_tree_cell [$iterm getInst]] } {
        incr registers
      }
    }
    if { $registers > 0 } {
      dict lappend leaves [eco_root $net] $net
    }
  }
  return [list $clock_nets $leaves]
}

# Read the slews of every clock net the step may change
proc eco_survey { block pin_bound buffer_bound label } {
  lassign [eco_clock_nets $block] clock_nets leaves
  set slow_nets {}
  set slow_pins 0
  set worst 0.0
  foreach net $clock_nets {
    lassign [eco_net_slew $net $pin_bound $buffer_bound] over net_worst
    if { $over > 0 } {
      lappend slow_nets $net
      incr slow_pins $over
      if { [llength $slow_nets] <= 10 } {
        puts [format "  %s: %s, %d pins, %d above, worst %.1f ps" [$net getName] \
          [[[[eco_driver $net] getInst] getMaster] getName] [eco_fanout $net] $over $net_worst]
      }
    }
    set worst [expr { max($worst, $net_worst) }]
  }
  set macro_worst 0.0
  foreach inst [$block getInsts] {
    if { [string match clkbuf_sram_* [$inst getName]] } {
      lassign [eco_net_slew [[$inst findITerm Y] getNet] $pin_bound $buffer_bound] over net_worst
      set macro_worst [expr { max($macro_worst, $net_worst) }]
    }
  }
  puts [format "Clock ECO %s: %d clock nets, %d pins above their bound on %d nets, worst %.1f ps, register files %.1f ps at SS" \
    $label [llength $clock_nets] $slow_pins [llength $slow_nets] $worst $macro_worst]
  return [list $slow_nets $leaves]
}

set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set inner_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set new_count 0
set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

for { set round 1 } { $round <= 3 } { incr round } {
  lassign [eco_survey $block $pin_bound $buffer_bound "before round $round"] slow_nets leaves
  set macro_slow 0
  foreach inst [$block getInsts] {
    if { [string match clkbuf_sram_* [$inst getName]] } {
      lassign [eco_net_slew [[$inst findITerm Y] getNet] $pin_bound $buffer_bound] over
      incr macro_slow $over
    }
  }
  if { [llength $slow_nets] == 0 && $macro_slow == 0 } {
    break
  }

  # Start the incremental route before any change
  global_route -start_incremental
  set moved_cells {}
  set moved_count 0
  set added 0
  set upsized 0

  foreach net $slow_nets {
    set driver [eco_driver $net]
    set driver_xy [eco_xy $driver]
    set key [eco_root $net]

    # Far registers: register and macro pins beyond the distance
    # The tree's own cells are never moved or given a buffer, since a new level would reach their
    # whole subtree later and unbalance it.
    set far {}
    set has_eco_buffer 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      if { [string match clkbuf_eco_* [[$iterm getInst] getName]] } {
        set has_eco_buffer 1
      }
      if { ![eco_is_tree_cell [$iterm getInst]] && [eco_distance [eco_xy $iterm] $driver_xy] > $far_um * $dbu } {
        lappend far $iterm
      }
    }

    # A net with no far register, or one that already has a buffer of this step, is too much for
    # its driver: size the driver up
    if { [llength $far] == 0 || $has_eco_buffer || [string match clkbuf_eco_* [[$driver getInst] getName]] } {
      set driver_inst [$driver getInst]
      set index [lsearch -exact $sizes [[$driver_inst getMaster] getName]]
      if { $index >= 0 && $index < [llength $sizes] - 1 } {
        replace_cell [get_cells [$driver_inst getName]] [lindex [get_lib_cells */[lindex $sizes [expr { $index + 1 }]]] 0]
        lappend moved_cells $driver_inst
        incr upsized
      }
      continue
    }

    # Move far registers to the nearest leaf of the same subtree and depth that has room
    set kept_far {}
    foreach iterm $far {
      set inst [$iterm getInst]
      if { ![dict exists $leaves $key] } {
        lappend kept_far $iterm
        continue
      }
      set xy [eco_xy $iterm]
      set best ""
      set best_distance [expr { $far_um * $dbu }]
      foreach leaf [dict get $leaves $key] {
        if { $leaf eq $net || [eco_fanout $leaf] >= $leaf_fanout } {
          continue
        }
        lassign [eco_net_slew $leaf $pin_bound $buffer_bound] over leaf_worst
        if { $leaf_worst > 0.8 * $pin_bound } {
          continue
        }
        set distance [eco_distance $xy [eco_xy [eco_driver $leaf]]]
        if { $distance < $best_distance } {
          set best $leaf
          set best_distance $distance
        }
      }
      if { $best eq "" } {
        lappend kept_far $iterm
        continue
      }
      $iterm disconnect
      $iterm connect $best
      incr moved_count
    }

    # Give the far registers left one buffer at their centre
    if { [llength $kept_far] == 0 } {
      continue
    }
    set kept_far [lsort -command { apply {{a b} {
      expr { [lindex [eco_xy $a] 0] - [lindex [eco_xy $b] 0] }
    }} } $kept_far]
    set groups [list $kept_far]
    foreach group $groups {
      set sx 0
      set sy 0
      set inner 0
      foreach iterm $group {
        lassign [eco_xy $iterm] x y
        set sx [expr { $sx + $x }]
        set sy [expr { $sy + $y }]
        if { [eco_is_buffer [$iterm getInst]] } {
          set inner 1
        }
      }
      set x [expr { $sx / [llength $group] }]
      set y [expr { $sy / [llength $group] }]
      incr new_count
      incr added
      set master [expr { $inner ? $inner_master : $buffer_master }]
      set buffer [odb::dbInst_create $block $master clkbuf_eco_$new_count]
      set new_net [odb::dbNet_create $block clknet_eco_$new_count]
      $new_net setSigType CLOCK
      $buffer setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
      $buffer setPlacementStatus PLACED
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $new_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
      lappend moved_cells $buffer
    }
  }

  # Size the register files' clock buffers up
  # Each drives the wclk and rclk pins of one register file. The net's parasitics stay valid,
  # so the slew at the pins is read again for each size.
  set sized 0
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_sram_* [$inst getName]] } {
      continue
    }
    set out_net [[$inst findITerm Y] getNet]
    set start [lsearch -exact $sizes [[$inst getMaster] getName]]
    if { $start < 0 } {
      utl::error FLW 971 "clock ECO: [$inst getName] is a [[$inst getMaster] getName], not one of the sizes known"
    }
    lassign [eco_net_slew $out_net $pin_bound $buffer_bound] over slew
    foreach size [lrange $sizes [expr { $start + 1 }] end] {
      if { $over == 0 } {
        break
      }
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$size] 0]
      lassign [eco_net_slew $out_net $pin_bound $buffer_bound] over slew
    }
    if { [[$inst getMaster] getName] ne [lindex $sizes $start] } {
      incr sized
      lappend moved_cells $inst
    }
  }
  puts "Clock ECO round $round: $moved_count registers moved to a nearer leaf, $added buffers added, $upsized tree buffers and $sized register-file clock buffers sized up"

  # Legalize the new and sized cells only
  if { [llength $moved_cells] > 0 } {
    set status [dict create]
    foreach inst [$block getInsts] {
      dict set status $inst [$inst getPlacementStatus]
    }
    foreach inst [$block getInsts] {
      if { [lsearch -exact $moved_cells $inst] < 0 && [$inst isPlaced] } {
        $inst setPlacementStatus LOCKED
      }
    }
    detailed_placement
    dict for {inst placement} $status {
      if { [lsearch -exact $moved_cells $inst] < 0 } {
        $inst setPlacementStatus $placement
      }
    }
    check_placement
  }

  # Connect the new and sized cells to their supplies, and route the changed nets
  reconnect_supplies
  global_route -end_incremental
  estimate_parasitics -global_routing
}
lassign [eco_survey $block $pin_bound $buffer_bound "after"] slow_nets

# Bring outlying port registers nearer the mean
# Sign-off holds every register on a port path within 55.6 ps of their mean arrival at each
# corner. The tree stage brings them within 35 ps on placement parasitics, and global route moves
# some further. Each port register more than 40 ps from the mean at SS moves to a leaf within
# 40 um behind the same clock gate whose registers are clocked at least 10 ps nearer the mean,
# or, if it is late and there is none, to the net that feeds its own leaf buffer.
set port_limit 40.0
set leaf_reach [expr { 40 * $dbu }]
set registers [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "is_clock"] {
  dict set registers [get_full_name [get_cells -of_objects $pin]] 1
}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if { ![regexp {^scan_(en|mode)$} [get_full_name $port]] } {
    lappend inputs $port
  }
}
set port_registers {}
foreach cell [get_cells -of_objects [concat [get_fanout -from $inputs -endpoints_only -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -flat]]] {
  if { [dict exists $registers [get_full_name $cell]] && [regexp {^(SDF|DFF)} [get_property $cell ref_name]] } {
    lappend port_registers $cell
  }
}
set port_registers [lsort -unique $port_registers]
if { [llength $port_registers] == 0 } {
  utl::error FLW 975 "clock ECO: no port registers found on clk"
}
proc eco_port_arrivals { cells } {
  set arrivals [dict create]
  foreach cell $cells {
    dict set arrivals $cell [get_property [get_pins -of_objects $cell -filter "is_clock"] arrival_max_rise]
  }
  return $arrivals
}
proc eco_port_spread { arrivals } {
  set mean [expr { [tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals] }]
  set spread 0.0
  dict for {cell arrival} $arrivals {
    set spread [expr { max($spread, abs($arrival - $mean)) }]
  }
  return [list $mean $spread]
}
set arrivals [eco_port_arrivals $port_registers]
lassign [eco_port_spread $arrivals] mean spread
puts [format "Clock ECO: %d port registers on clk, mean %.1f ps, largest offset %.1f ps at SS" [llength $port_registers] $mean $spread]
if { $spread > $port_limit } {
  # The leaves with their mean register arrival
  set leaf_list {}
  foreach net [lindex [eco_clock_nets $block] 0] {
    set driver [eco_driver $net]
    if { ![eco_is_buffer [$driver getInst]] } {
      continue
    }
    set total 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] } {
        set total [expr { $total + [get_property [get_pins [eco_pin_name $iterm]] arrival_max_rise] }]
        incr count
      }
    }
    if { $count > 0 && [eco_fanout $net] < $leaf_fanout } {
      lappend leaf_list [list $net [lindex [eco_root $net] 0] [eco_xy $driver] [expr { $total / $count }]]
    }
  }
  global_route -start_incremental
  set moved 0
  set moves {}
  dict for {cell arrival} $arrivals {
    if { abs($arrival - $mean) <= $port_limit } {
      continue
    }
    set clock_pin [[sta::sta_to_db_inst $cell] findITerm CLK]
    set source [lindex [eco_root [$clock_pin getNet]] 0]
    set xy [eco_xy $clock_pin]
    set best ""
    set best_error [expr { abs($arrival - $mean) - 10.0 }]
    foreach leaf $leaf_list {
      lassign $leaf net leaf_source leaf_xy leaf_arrival
      if { $leaf_source ne $source || [eco_distance $xy $leaf_xy] > $leaf_reach } {
        continue
      }
      if { abs($leaf_arrival - $mean) < $best_error } {
        set best $net
        set best_error [expr { abs($leaf_arrival - $mean) }]
      }
    }
    if { $best eq "" && $arrival > $mean } {
      # A late register with no nearer leaf moves up to the net that feeds its leaf buffer,
      # which reaches it one buffer earlier
      set leaf_driver [eco_driver [$clock_pin getNet]]
      if { $leaf_driver ne "" && [eco_is_buffer [$leaf_driver getInst]] } {
        set parent [[[$leaf_driver getInst] findITerm A] getNet]
        if { $parent ne "NULL" && ![eco_kept $parent] } {
          set best $parent
        }
      }
    }
    if { $best eq "" } {
      puts [format "  port register %s: %+.1f ps, no nearer leaf" [get_full_name $cell] [expr { $arrival - $mean }]]
      continue
    }
    lappend moves [list $cell [$clock_pin getNet] [expr { abs($arrival - $mean) }]]
    $clock_pin disconnect
    $clock_pin connect $best
    incr moved
  }
  global_route -end_incremental
  estimate_parasitics -global_routing

  # Move back each register that ended farther from the mean
  set arrivals [eco_port_arrivals $port_registers]
  lassign [eco_port_spread $arrivals] mean spread
  set reverted 0
  global_route -start_incremental
  foreach move $moves {
    lassign $move cell old_net old_offset
    if { abs([dict get $arrivals $cell] - $mean) > $old_offset } {
      set clock_pin [[sta::sta_to_db_inst $cell] findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $old_net
      incr reverted
    }
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  lassign [eco_port_spread [eco_port_arrivals $port_registers]] mean spread
  puts [format "Clock ECO: %d port registers moved to nearer leaves, %d of them moved back, mean %.1f ps, largest offset %.1f ps at SS" \
    $moved $reverted $mean $spread]
}

# Report the slack the change leaves, and write the database
# Timing is repaired again before detailed route, on the database as written here: a repair in
# this session, after the changes above, stopped with EST-0104 (inconsistent parasitics state).
puts [format "Clock ECO: setup WNS %.1f ps, hold WNS %.1f ps after the change" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
