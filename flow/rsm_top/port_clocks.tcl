# rsm_top port register clocks

# Move outlying port registers to nearer leaves
# Sign-off holds every register on a port path within 55.6 ps of their mean arrival at each
# corner. The tree builder clusters sinks by place and not by port, and a leaf placed far from its
# parent reached some port registers 70 to 85 ps after the mean (SS, placement parasitics). Each
# register more than 35 ps from the mean moves to a nearby leaf behind the same clock gate whose
# registers are clocked closest to the mean. Timing repair follows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_limit 35.0
set leaf_reach [expr { 40 * $dbu }]

# Find the clock gate or port above a clock net
proc clock_source { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      return [$net getName]
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [$net getName]
}

# Collect the port registers of clk
set registers [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "is_clock"] {
  dict set registers [get_full_name [get_cells -of_objects $pin]] 1
}
# The flow's constraints leave scan_en and scan_mode free, so every scan flop would count, and
# they are left out as functional mode holds them.
set port_registers {}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if { ![regexp {^scan_(en|mode)$} [get_full_name $port]] } {
    lappend inputs $port
  }
}
set ends [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]]
foreach cell [get_cells -of_objects $ends] {
  set name [get_full_name $cell]
  if { [dict exists $registers $name] && [regexp {^(SDF|DFF)} [get_property $cell ref_name]] } {
    lappend port_registers $cell
  }
}
set port_registers [lsort -unique $port_registers]
if { [llength $port_registers] == 0 } {
  utl::error FLW 953 "no port registers found on clk"
}

# Take their mean arrival at SS
proc port_arrivals { cells } {
  set arrivals [dict create]
  foreach cell $cells {
    dict set arrivals $cell [get_property [get_pins -of_objects $cell -filter "is_clock"] arrival_max_rise]
  }
  return $arrivals
}
set arrivals [port_arrivals $port_registers]
set mean [expr { [tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals] }]

# Collect the leaves with their mean register arrival
set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver ""
  set total 0.0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] } {
      set driver $inst
    } elseif { [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
      set total [expr { $total + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise] }]
      incr count
    }
  }
  if { $driver == "" || $count == 0 || ![regexp {^BUF} [[$driver getMaster] getName]] } {
    continue
  }
  lappend leaves [list $net [clock_source $net] [$driver getLocation] [expr { $total / $count }]]
}

# Move each outlier
# An early register with no later leaf nearby takes delay buffers on its clock pin instead.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ::port_delay_count 0
set moved 0
set delayed 0
set kept 0
dict for {cell arrival} $arrivals {
  if { abs($arrival - $mean) <= $port_limit } {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  set clock_pin [$inst findITerm CLK]
  set source [clock_source [$clock_pin getNet]]
  lassign [$inst getLocation] x y
  set best ""
  set best_error [expr { abs($arrival - $mean) }]
  foreach leaf $leaves {
    lassign $leaf net leaf_source location leaf_arrival
    lassign $location leaf_x leaf_y
    if { $leaf_source != $source || abs($leaf_x - $x) + abs($leaf_y - $y) > $leaf_reach } {
      continue
    }
    if { abs($leaf_arrival - $mean) < $best_error - 10.0 } {
      set best $net
      set best_error [expr { abs($leaf_arrival - $mean) }]
    }
  }
  if { $best == "" && $arrival < $mean } {
    set added 0
    while { $arrival < $mean - $port_limit && $added < 4 } {
      incr added
      set name "clkbuf_port_[incr ::port_delay_count]"
      set buffer [odb::dbInst_create $block $delay_master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $net
      [$buffer findITerm Y] connect $net
      estimate_parasitics -placement
      set arrival [get_property [get_pins -of_objects $cell -filter "is_clock"] arrival_max_rise]
    }
    puts [format "Port register %s: %d delay buffers, %.1f ps from the mean" [get_full_name $cell] $added [expr { $arrival - $mean }]]
    incr delayed
    continue
  }
  if { $best == "" } {
    puts [format "Port register %s: %.1f ps from the mean, no nearer leaf" [get_full_name $cell] [expr { $arrival - $mean }]]
    incr kept
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $best
  incr moved
}
estimate_parasitics -placement

# Report the spread
set arrivals [port_arrivals $port_registers]
set new_mean [expr { [tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals] }]
set spread 0.0
dict for {cell arrival} $arrivals {
  set spread [expr { max($spread, abs($arrival - $new_mean)) }]
  if { abs($arrival - $new_mean) > $port_limit } {
    puts [format "Port register %s: %.1f ps from the mean" [get_full_name $cell] [expr { $arrival - $new_mean }]]
  }
}
puts [format "Port registers on clk: %d, mean %.1f ps, %d moved to nearer leaves, %d delayed, %d left, largest offset now %.1f ps (SS)" \
  [llength $port_registers] $new_mean $moved $delayed $kept $spread]
