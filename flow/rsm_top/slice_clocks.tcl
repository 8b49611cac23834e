# rsm_top slice clock trunk

# Feed the slice clock gates from the clock port through a trunk of their own
# Each slice clocks its registers about 260 ps (SS) after its clk pin, so the pin must be reached
# that much ahead of the top's registers. The tree builder, given the slices' insertion delay,
# delays the top's registers by thousands of buffers instead, so it builds without it and the
# slice clock gates are taken off its tree and fed from the port through a trunk of their own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set trunk_master [$db findMaster BUFx12_ASAP7_75t_L]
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

# Snap a point to the site grid
set ::trunk_site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::trunk_core_left [[$block getCoreArea] xMin]
proc site_x { x } {
  return [expr { $::trunk_core_left + round(double($x - $::trunk_core_left) / $::trunk_site_width) * $::trunk_site_width }]
}

# Put each slice clock gate on the strip's first row, above the slice's clk pin
# The trunk's leaves are then as far apart as the slices' clk pins, which the floorplan sets
# on one pitch.
set gate_y ""
foreach row [$block getRows] {
  set row_y [[$row getBBox] yMin]
  foreach entry $gates {
    set slice_top [[[$block findInst [lindex $entry 0]] getBBox] yMax]
    if { $row_y > $slice_top && ($gate_y eq "" || $row_y < $gate_y) } {
      set gate_y $row_y
    }
  }
}
set gate_x [dict create]
foreach entry $gates {
  lassign $entry slice_name gate
  $gate swapMaster $gate_master
  set pin_box [[[$block findInst $slice_name] findITerm clk] getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  $gate setLocation [site_x [expr { $pin_x - [[$gate getMaster] getWidth] / 2 }]] $gate_y
  $gate setPlacementStatus PLACED
  dict set gate_x $slice_name $pin_x
}

# Snap a y to the row nearest to it
proc row_y { block y } {
  set best ""
  foreach row [$block getRows] {
    set row_bottom [[$row getBBox] yMin]
    if { $best eq "" || abs($row_bottom - $y) < abs($best - $y) } {
      set best $row_bottom
    }
  }
  return $best
}

# Run a span of the trunk from a net to a point, with a repeater at every 50 um or less
# The repeaters lie evenly along the span's L (first along x, then along y) and are of the
# trunk's kind. The result is the net that reaches the span's far end, and the span's nets are
# added to the trunk's.
set ::trunk_repeat_limit [expr { 50 * $dbu }]
proc trunk_span { block master name input x0 y0 x1 y1 } {
  set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set count [expr { int(ceil(double($length) / $::trunk_repeat_limit)) - 1 }]
  set net $input
  for { set index 1 } { $index <= $count } { incr index } {
    set along [expr { double($length) * $index / ($count + 1) }]
    set run_x [expr { abs($x1 - $x0) }]
    if { $along <= $run_x } {
      set x [expr { $x0 + ($x1 >= $x0 ? 1 : -1) * $along }]
      set y $y0
    } else {
      set x $x1
      set y [expr { $y0 + ($y1 >= $y0 ? 1 : -1) * ($along - $run_x) }]
    }
    set net [trunk_buffer $block $master "${name}_repeater$index" [site_x [expr { round($x) }]] \
      [row_y $block [expr { round($y) }]] $net]
    lappend ::trunk_nets $net
  }
  return $net
}

# Build an H-tree from the port to the gates
# The port drives a buffer at the middle of the strip's south edge, which drives one buffer
# halfway between each pair of slices, and each of those drives the two gates beside it. Every
# path has the same wire and the same buffers, so the four clk pins are reached together at any
# corner, and the delay buffers below only match them to the link registers. A span longer than
# 50 um gets repeaters, so that the spans' delay follows their length rather than their
# routing (record "Top, trials of a slice trunk of minimum width": unrepeated, the east span
# across the register-file column routed 16 ps slower than the west one).
set port [$block findBTerm clk]
set root [$port getNet]
set port_box [$port getBBox]
set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
set port_y [expr { [$port_box yMin] - [$trunk_master getHeight] }]
set ::trunk_nets {}
set trunk [trunk_buffer $block $trunk_master clkbuf_slice_trunk [site_x $port_x] $port_y $root]
lappend ::trunk_nets $trunk
set trunk_end [trunk_span $block $trunk_master clkbuf_slice_trunk $trunk [site_x $port_x] $port_y [site_x $port_x] $gate_y]
set centre [trunk_buffer $block $trunk_master clkbuf_slice_centre [site_x $port_x] $gate_y $trunk_end]
lappend ::trunk_nets $centre
set ordered [lsort -real -index 1 [lmap entry $gates { list $entry [dict get $gate_x [lindex $entry 0]] }]]
foreach pair {{0 1} {2 3}} side {west east} {
  set first [lindex $ordered [lindex $pair 0]]
  set second [lindex $ordered [lindex $pair 1]]
  set middle [expr { ([lindex $first 1] + [lindex $second 1]) / 2 }]
  set span_end [trunk_span $block $trunk_master clkbuf_slice_$side $centre [site_x $port_x] $gate_y [site_x $middle] $gate_y]
  set branch [trunk_buffer $block $trunk_master clkbuf_slice_$side [site_x $middle] $gate_y $span_end]
  lappend ::trunk_nets $branch
  foreach leaf [list $first $second] {
    lassign [lindex $leaf 0] slice_name gate
    set clock_pin [$gate findITerm CLK]
    set old_net [$clock_pin getNet]
    if { $old_net ne "NULL" } {
      $clock_pin disconnect
    }
    set leaf_net [trunk_span $block $trunk_master clkbuf_slice_[string map {u_ {}} $slice_name] $branch \
      [site_x $middle] $gate_y [lindex $leaf 1] $gate_y]
    $clock_pin connect $leaf_net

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
    puts [format "Clock gate %s of %s on the %s branch, %.1f um from its buffer" [$gate getName] $slice_name $side \
      [expr { abs([lindex $leaf 1] - $middle) / double($dbu) }]]
  }
}
puts "Slice trunk: [llength $::trunk_nets] nets, repeaters at 50 um or less"

# Route the trunk spaced, on the upper layers
# The trunk keeps the minimum width, which the deck allows on every layer, and twice the
# spacing. Twice the width broke the deck's width and via rules on M4 to M7 and held the router
# in a long tail (record "Top, routed on the committed slice views, and the router's tail").
# The clock's inner nets, the trunk's among them, are routed on M5 to M7, so that both spans
# route alike above the register-file column; leaf nets keep the signal layers.
create_ndr -name slice_trunk -spacing {M2:M7 *2}
foreach net $::trunk_nets {
  assign_ndr -ndr slice_trunk -net [$net getName]
}
set_routing_layers -clock M5-M7

# Time the trunk
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the slice's insertion delay from its slow and fast models
# The model's clock tree path arcs give the earliest and latest register behind the clk pin, and
# the slice's boundary registers are taken at their midpoint.
set insertion [dict create]
foreach corner {slow fast} variable {SLICE_SLOW_LIB SLICE_FAST_LIB} {
  set model [open $::env($variable)]
  set text [read $model]
  close $model
  set values {}
  foreach kind {min max} {
    if { ![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(\\w+\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value] } {
      utl::error FLW 951 "no $kind clock tree path in $::env($variable)"
    }
    lappend values $value
  }
  dict set insertion $corner [expr { ([lindex $values 0] + [lindex $values 1]) / 2.0 }]
}
puts [format "Slice insertion delay: %.1f ps at SS, %.1f ps at FF" [dict get $insertion slow] [dict get $insertion fast]]

# Find the mean arrival at each slice's link registers
# Late arrivals stand for SS and early ones for FF. The result maps each slice index to its
# register count and its sums at SS and FF.
proc link_arrivals {} {
  set result [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    if { [regexp {^gen_slice\[([0-9])\]\.u_link\.} [get_full_name $pin] -> index] } {
      if { ![dict exists $result $index] } {
        dict set result $index [list 0 0.0 0.0]
      }
      lassign [dict get $result $index] count slow fast
      dict set result $index [list [expr { $count + 1 }] [expr { $slow + [get_property $pin arrival_max_rise] }] \
        [expr { $fast + [get_property $pin arrival_min_rise] }]]
    }
  }
  return $result
}
# Give each slice's clk pin error against its link registers less the slice's insertion
# The result maps each slice to its errors at SS and FF. A positive error is a late slice.
proc slice_errors { gates insertion } {
  set links [link_arrivals]
  set result [dict create]
  foreach entry $gates {
    set slice_name [lindex $entry 0]
    set index [string index $slice_name end]
    if { ![dict exists $links $index] } {
      utl::error FLW 952 "no link registers found for $slice_name"
    }
    lassign [dict get $links $index] count slow fast
    set pin [get_pins $slice_name/clk]
    dict set result $slice_name [list \
      [expr { [get_property $pin arrival_max_rise] - ($slow / $count - [dict get $insertion slow]) }] \
      [expr { [get_property $pin arrival_min_rise] - ($fast / $count - [dict get $insertion fast]) }]]
  }
  return $result
}

# Correct the errors by the global route's
# The placement estimate put the top's tree 57 ps earlier at SS than the global route's
# parasitics did in a trial, while the trunk came out 9 ps faster. Each slice's errors are
# therefore corrected by the difference that one global route of the tree as built gives. The
# delay cells below change only a few nets, so placement estimates carry their effect.
estimate_parasitics -placement
set placed_errors [slice_errors $gates $insertion]
global_route -allow_congestion -congestion_iterations 10
estimate_parasitics -global_routing
set routed_errors [slice_errors $gates $insertion]
set offsets [dict create]
foreach entry $gates {
  set slice_name [lindex $entry 0]
  dict set offsets $slice_name [lmap routed [dict get $routed_errors $slice_name] placed [dict get $placed_errors $slice_name] {
    expr { $routed - $placed }
  }]
  puts [format "Slice %s: clk pin %+.1f / %+.1f ps off its link registers on the global route, %+.1f / %+.1f ps on placement (SS / FF)" \
    $slice_name {*}[dict get $routed_errors $slice_name] {*}[dict get $placed_errors $slice_name]]
}
estimate_parasitics -placement

# Give the corrected errors
proc corrected_errors { gates insertion offsets } {
  set result [dict create]
  dict for {slice_name errors} [slice_errors $gates $insertion] {
    dict set result $slice_name [lmap error $errors offset [dict get $offsets $slice_name] { expr { $error + $offset } }]
  }
  return $result
}

# Give the FF error of the earliest slice
proc earliest_ff { errors } {
  set earliest ""
  dict for {slice_name pair} $errors {
    set error [lindex $pair 1]
    if { $earliest eq "" || $error < $earliest } {
      set earliest $error
    }
  }
  return $earliest
}

# Delay the top's own tree where the trunk cannot reach the slices in time
# The top's registers must be clocked no earlier than the slices' own, which lie behind the trunk
# (about 240 ps at SS to four gates spread over 430 um, the gate included) and the slice's tree
# (about 200 to 260 ps). Balanced for its own sinks, the top's tree reached the link registers
# after 485 ps on the square outline and after 375 ps in a trial of the 3:1 outline. Delay cells
# at the root of the top's tree then move every top register later together. They are chosen by
# the FF error, where the boundary's hold is decided, and a cell is added only where it leaves
# every slice at most 5 ps early.
set root_sinks {}
foreach iterm [$root getITerms] {
  if { [[$iterm getInst] getName] ne "clkbuf_slice_trunk" } {
    lappend root_sinks $iterm
  }
}
lassign [[[lindex $root_sinks 0] getInst] getLocation] root_x root_y
set root_masters [lmap name {HB4xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_SL} { $db findMaster $name }]
set root_cells {}
set late [earliest_ff [corrected_errors $gates $insertion $offsets]]
puts [format "Earliest slice pin at FF: %+.1f ps against its link registers on the bare trunk" $late]
while { $late > 5.0 && [llength $root_cells] < 12 } {
  set name "clkbuf_top_root_delay[expr { [llength $root_cells] + 1 }]"
  set choice ""
  foreach master $root_masters {
    set net [trunk_buffer $block $master $name $root_x $root_y $root]
    foreach iterm $root_sinks {
      $iterm disconnect
      $iterm connect $net
    }
    estimate_parasitics -placement
    set trial [earliest_ff [corrected_errors $gates $insertion $offsets]]
    if { $trial > -5.0 } {
      set choice $master
      set late $trial
      break
    }

    # Take the trial cell out again
    foreach iterm $root_sinks {
      $iterm disconnect
      $iterm connect $root
    }
    odb::dbInst_destroy [$block findInst $name]
    odb::dbNet_destroy $net
  }
  if { $choice eq "" } {
    estimate_parasitics -placement
    break
  }
  set root [$block findNet "${name}_net"]
  lappend root_cells [$choice getName]
}
puts "Top tree root delay cells: [expr { [llength $root_cells] ? [join $root_cells] : "none" }]"

# Delay each early slice's clock to its link registers
# Delay cells beside a gate move one slice later. A cell is added while the slice is more than
# 5 ps early at FF, and only where it leaves the slice at most 5 ps late there.
set delay_masters [lmap name {HB2xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL} { $db findMaster $name }]
foreach entry $gates {
  lassign $entry slice_name gate
  set clock_pin [$gate findITerm CLK]
  lassign [$gate getLocation] x y
  set added {}
  set errors [dict get [corrected_errors $gates $insertion $offsets] $slice_name]
  while { [lindex $errors 1] < -5.0 && [llength $added] < 12 } {
    set input [$clock_pin getNet]
    set name "clkbuf_slice_[string map {u_ {}} $slice_name]_delay[expr { [llength $added] + 1 }]"
    set choice ""
    foreach master $delay_masters {
      set net [trunk_buffer $block $master $name $x $y $input]
      $clock_pin disconnect
      $clock_pin connect $net
      estimate_parasitics -placement
      set trial [dict get [corrected_errors $gates $insertion $offsets] $slice_name]
      if { [lindex $trial 1] < 5.0 } {
        set choice $master
        set errors $trial
        break
      }

      # Take the trial cell out again
      $clock_pin disconnect
      $clock_pin connect $input
      odb::dbInst_destroy [$block findInst $name]
      odb::dbNet_destroy $net
    }
    if { $choice eq "" } {
      estimate_parasitics -placement
      break
    }
    lappend added [$choice getName]
  }
  puts [format "Slice %s: clk pin %+.1f / %+.1f ps off its link registers (SS / FF, global route corrected), delay cells: %s" \
    $slice_name {*}$errors [expr { [llength $added] ? [join $added] : "none" }]]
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
