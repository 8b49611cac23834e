# After the clock tree

set block [ord::get_db_block]

# Find the net a clock net was buffered from
# The walk goes up through the tree's buffers and inverters and stops at any other driver.
proc clock_net_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      return $net
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] } {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

# Trim the delay chain ahead of the register tree
# The tree builder puts a chain of delay buffers at the root of the ungated register tree to
# match its estimate of the gated branches, and overshoots by 60 to 70 ps. Buffers come off the
# chain until the ungated registers' mean arrival at the fast corner meets the gated ones'.
if { [info exists ::env(CTS_TRIM_REGISTER_DELAY)] && $::env(CTS_TRIM_REGISTER_DELAY) } {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # Sort the registers by whether a clock gate is above them
  proc register_arrivals { block } {
    set gated {}
    set ungated {}
    foreach inst [$block getInsts] {
      if { ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
        continue
      }
      set net [[$inst findITerm CLK] getNet]
      if { $net == "NULL" } {
        continue
      }
      set root [clock_net_root $net]
      set arrival [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
      set driver_gate 0
      foreach iterm [$root getITerms] {
        if { [$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
          set driver_gate 1
        }
      }
      if { $driver_gate } {
        lappend gated $arrival
      } else {
        lappend ungated $arrival
      }
    }
    return [list [expr { [tcl::mathop::+ {*}$gated] / [llength $gated] }] \
                 [expr { [tcl::mathop::+ {*}$ungated] / [llength $ungated] }]]
  }

  # Find the chain of delay buffers on the clock port's net
  set chain {}
  set net [[$block findBTerm clk] getNet]
  while { 1 } {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isOutputSignal] && [string match delaybuf* [$inst getName]] } {
        set next $inst
      }
    }
    if { $next == "" } {
      break
    }
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }

  lassign [register_arrivals $block] gated_mean ungated_mean
  puts [format "Mean register clock arrival at the fast corner: gated %.1f ps, ungated %.1f ps, %d delay buffers on the root chain" \
    $gated_mean $ungated_mean [llength $chain]]
  if { [llength $chain] > 0 && $ungated_mean > $gated_mean } {
    set first [lindex $chain 0]
    set step [expr { [get_property [get_pins [$first getName]/Y] arrival_min_rise] - \
                     [get_property [get_pins [$first getName]/A] arrival_min_rise] }]
    set count [expr { min([llength $chain], int(round(($ungated_mean - $gated_mean) / $step))) }]
    if { $count > 0 } {
      set names [lmap inst [lrange $chain 0 [expr { $count - 1 }]] {$inst getName}]
      remove_buffers {*}$names
      estimate_parasitics -placement
      lassign [register_arrivals $block] gated_mean ungated_mean
      puts [format "Removed %d delay buffers of %.1f ps: gated %.1f ps, ungated %.1f ps" \
        $count $step $gated_mean $ungated_mean]
    }
  }
}

# Hang each SRAM clock pin on the tree beside the clock gates
# The pin joins the clock net of the nearest clock gate below the same root. The SRAM is then
# clocked with the gates, one gate and a few buffers ahead of the registers, which meets its
# 50 ps input hold without buffers and gives the difference to its read path. Registers are the
# fallback where no gate hangs below that root.
set gate_sinks {}
set register_sinks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(SDF|DFF|ICG)} $master] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if { $net == "NULL" } {
    continue
  }
  lassign [$clock_pin getAvgXY] found x y
  set entry [list $x $y $net [[clock_net_root $net] getName]]
  if { [string match ICG* $master] } {
    lappend gate_sinks $entry
  } else {
    lappend register_sinks $entry
  }
}

proc nearest_sink { sinks root_name pin_x pin_y } {
  set best ""
  set best_distance 0
  foreach sink $sinks {
    lassign $sink x y net sink_root
    if { $sink_root != $root_name } {
      continue
    }
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Give each SRAM a clock buffer of its own at its clock pins
# The buffer takes its clock from the chosen net and drives only the SRAM's pins, so a clock gate
# far from the SRAM costs one long wire to one buffer input, not to the SRAM pins.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set sram_count 0
foreach entry $::detached_clocks {
  lassign $entry inst_name pin_name root_name
  dict lappend pins_by_sram $inst_name [list $pin_name $root_name]
}
dict for {inst_name pins} $pins_by_sram {
  set sram [$block findInst $inst_name]
  lassign [lindex $pins 0] pin_name root_name
  set iterm [$sram findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  lassign [nearest_sink $gate_sinks $root_name $pin_x $pin_y] best best_distance
  set kind "clock gate"
  if { $best == "" } {
    lassign [nearest_sink $register_sinks $root_name $pin_x $pin_y] best best_distance
    set kind register
  }
  if { $best == "" } {
    utl::error FLW 910 "no clock gate or register below $root_name for $inst_name/$pin_name"
  }

  # Place the buffer at the clock pin, for detailed placement to legalize
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$sram_count"]
  set clock_net [odb::dbNet_create $block "clknet_sram_$sram_count"]
  $clock_net setSigType CLOCK
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $clock_net
  foreach pin $pins {
    [$sram findITerm [lindex $pin 0]] connect $clock_net
  }
  incr sram_count
  puts [format "%s on %s through %s, %.1f um from its nearest %s" $inst_name [$best getName] [$buffer getName] \
    [expr { double($best_distance) / [$block getDbUnitsPerMicron] }] $kind]
}

# Time the tree as built
# Port budgets follow the registers' mean clock arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -min
report_worst_slack -max

# Reorder the scan chains by clock arrival
source [file join [file dirname [info script]] scan_reorder.tcl]
report_worst_slack -min

# Repair setup and hold against the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
