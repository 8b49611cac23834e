# rsm_top slice clock trunk

# Feed the slice clock gates from the clock port through a trunk of their own
# Each slice clocks its registers about 180 ps (SS) after its clk pin, so the pin must be reached
# that much ahead of the top's registers. The tree builder, given the slices' insertion delay,
# delays the top's registers by thousands of buffers instead, so it builds without it and the
# slice clock gates are taken off its tree and fed from the port through three buffers: one at the
# port, one at the middle of the strip's south edge and one beside each gate.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set trunk_master [$db findMaster BUFx12_ASAP7_75t_L]
set branch_master [$db findMaster BUFx8_ASAP7_75t_L]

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
set middle [trunk_buffer $block $trunk_master clkbuf_slice_middle $port_x $gate_y $trunk]

# One branch buffer beside each gate
foreach entry $gates {
  lassign $entry slice_name gate
  lassign [$gate getLocation] x y
  set branch [trunk_buffer $block $branch_master "clkbuf_slice_[string map {u_ {}} $slice_name]" $x $y $middle]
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
  puts [format "Clock gate %s of %s fed from the slice trunk, %.0f um from the port" [$gate getName] $slice_name \
    [expr { double(abs($x - $port_x) + abs($y - $port_y)) / $dbu }]]
}
