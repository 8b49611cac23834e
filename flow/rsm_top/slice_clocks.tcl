# rsm_top slice clock trunk

# Feed the slice clock gates from the clock port through a trunk of their own
# Each slice clocks its registers about 180 ps (SS) after its clk pin, so the pin must be reached
# that much ahead of the top's registers. The tree builder, given the slices' insertion delay,
# delays the top's registers by thousands of buffers instead, so it builds without it and the
# slice clock gates are taken off its tree and fed from the port through a trunk of their own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set trunk_master [$db findMaster BUFx12_ASAP7_75t_L]
set branch_master [$db findMaster BUFx8_ASAP7_75t_L]
set gate_master [$db findMaster ICGx3_ASAP7_75t_R]

# Find the slice clock gates
set gates {}
foreach slice [$block getInsts] {
  if { [[$slice getMaster] getName] != "rsm_slice" } {
    continue
  }
  set gated [[$slice findITerm clk] getNet]
  set gate ""
  foreach iterm [$gated getITerms] {
    if { [$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      set gate [$iterm getInst]
    }
  }
  if { $gate == "" } {
    utl::error FLW 950 "no clock gate drives the clk pin of [$slice getName]"
  }
  lappend gates [list [$slice getName] $gate]
}

# Add a clock buffer at a point
proc trunk_buffer { block master name x y input } {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $output
}

# Start at the port
set port [$block findBTerm clk]
set root [$port getNet]
set port_box [$port getBBox]
set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
set port_y [$port_box yMin]
set trunk [trunk_buffer $block $trunk_master clkbuf_slice_trunk $port_x $port_y $root]

# Middle of the strip's south edge, at the gates' height
set gate_y 0
foreach entry $gates {
  lassign [[lindex $entry 1] getLocation] x y
  set gate_y [expr { $gate_y + $y / [llength $gates] }]
}

# One branch a gate: a driver at the middle, a repeater halfway and a buffer beside the gate
# A single buffer at the middle drove all four branches. Its far ends saw 334 ps slew, the outer
# slices' pins were reached only 44 ps ahead of the top's registers, and traversal inputs, whose
# nets stay untouched, missed hold at the slice pins by up to 116 ps. A branch to a gate more than
# 200 um from the port takes no buffer beside the gate, which makes up for its longer wire.
foreach entry $gates {
  lassign $entry slice_name gate
  set name [string map {u_ {}} $slice_name]
  lassign [$gate getLocation] x y
  set net [trunk_buffer $block $trunk_master "clkbuf_slice_${name}_drive" $port_x $gate_y $trunk]
  set repeater_x [expr { ($port_x + $x) / 2 }]
  set net [trunk_buffer $block $trunk_master "clkbuf_slice_${name}_repeat" $repeater_x $gate_y $net]
  set distance [expr { double(abs($x - $port_x) + abs($y - $port_y)) / $dbu }]
  if { $distance > 200 } {
    set branch $net
  } else {
    set branch [trunk_buffer $block $branch_master "clkbuf_slice_$name" $x $y $net]
  }

  # Upsize the gate
  # The one-fold gate drove the slice's clk pin with 218 ps slew.
  $gate swapMaster $gate_master
  set clock_pin [$gate findITerm CLK]
  set old_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $branch

  # Remove the tree buffers that fed only this gate
  while { $old_net != "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0 } {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if { ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]] } {
      break
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $upstream
  }
  puts [format "Clock gate %s of %s fed from the slice trunk, %.0f um from the port" [$gate getName] $slice_name $distance]
}

# Time the trunk
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the slice's insertion delay from its slow model
# The model's clock tree path arcs give the earliest and latest register behind the clk pin, and
# the slice's boundary registers are taken at their midpoint.
set model [open $::env(SLICE_SLOW_LIB)]
set text [read $model]
close $model
set insertion {}
foreach kind {min max} {
  if { ![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(\\w+\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value] } {
    utl::error FLW 951 "no $kind clock tree path in $::env(SLICE_SLOW_LIB)"
  }
  lappend insertion $value
}
set insertion [expr { ([lindex $insertion 0] + [lindex $insertion 1]) / 2.0 }]
puts [format "Slice insertion delay at SS: %.1f ps" $insertion]

# Delay each slice's clock to its link registers
# The slice's boundary registers must be clocked with the top's link registers that face them,
# so its clk pin is reached earlier than their mean arrival by the insertion delay. The tree
# builder put the top's registers 480 to 520 ps behind the port (SS), later than the fixed trunk
# reaches the slices, so buffers beside each gate make up the difference. Arrivals are those of
# the slow corner.
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
set link_total [dict create]
set link_count [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
  if { [regexp {^gen_slice\[([0-9])\]\.u_link\.} [get_full_name $pin] -> index] } {
    dict incr link_count $index
    dict set link_total $index [expr { [dict get [dict merge [dict create $index 0.0] $link_total] $index] + \
      [get_property $pin arrival_max_rise] }]
  }
}
foreach entry $gates {
  lassign $entry slice_name gate
  set index [string index $slice_name end]
  if { ![dict exists $link_count $index] } {
    utl::error FLW 952 "no link registers found for $slice_name"
  }
  set total [dict get $link_total $index]
  set count [dict get $link_count $index]
  set target [expr { $total / $count - $insertion }]
  set clock_pin [$gate findITerm CLK]
  lassign [$gate getLocation] x y
  set added 0
  while { 1 } {
    set arrival [get_property [get_pins $slice_name/clk] arrival_max_rise]
    if { $target - $arrival < 15.0 || $added == 12 } {
      break
    }
    incr added
    set net [trunk_buffer $block $delay_master "clkbuf_slice_[string map {u_ {}} $slice_name]_delay$added" $x $y [$clock_pin getNet]]
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
  }
  puts [format "Slice %s: link registers %.1f ps, clk pin %.1f ps, target %.1f ps, %d delay buffers" \
    $slice_name [expr { $total / $count }] $arrival $target $added]
}

# Slow the port buffers of hold-bound slice inputs
# The request entries are registered at the slice pins, about 120 ps (FF) behind the slice's clk
# pin, while trv_req0_valid runs deep into the slice. No trunk delay meets both, so a traversal
# input short of the hold margin, with setup to spare, takes a delay cell as its port buffer.
set slowed 0
foreach slice [get_cells -filter "ref_name == rsm_slice"] {
  foreach pin [get_pins -of_objects $slice -filter "direction == input"] {
    if { ![string match trv_req* [get_property $pin lib_pin_name]] } {
      continue
    }
    if { [get_property $pin slack_min] >= $::env(HOLD_SLACK_MARGIN) || [get_property $pin slack_max] < 150 } {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    replace_cell [get_cells -of_objects $driver] HB4xp67_ASAP7_75t_R
    incr slowed
  }
}
estimate_parasitics -placement
puts "Traversal port buffers made delay cells for hold at the slice pins: $slowed"
