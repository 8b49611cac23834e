# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the clock port behind a clock pin
# Clock gates are followed through their clock input, buffers and inverters through their input.
proc scan_clock_source { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
        break
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Collect the scan flops by clock
set flops_by_clock [dict create]
set lost {}
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [scan_clock_source [$inst findITerm CLK]]
  if { $clock == "" } {
    lappend lost [$inst getName]
    continue
  }
  dict lappend flops_by_clock $clock $inst
}
if { [llength $lost] } {
  utl::error FLW 901 "scan flops with no clock port behind them: [join [lrange $lost 0 9] {, }]"
}

# Order flops along lanes
source [file join [file dirname [info script]] scan_order.tcl]

# Connect a pin to a net, replacing what it had
proc scan_connect { iterm net } {
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

# Give a flop's output a net if it has none
proc scan_output_net { block inst } {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $output connect $net
  }
  return $net
}

# Stitch the chains
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
# SCAN_CHAINS lists a clock port, the index of its first chain's scan_in and scan_out port, and its chain count.
set report {}
foreach {clock first count} $::env(SCAN_CHAINS) {
  if { ![dict exists $flops_by_clock $clock] } {
    utl::error FLW 902 "no scan flops on clock $clock"
  }
  set flops [dict get $flops_by_clock $clock]

  # Split the clock's flops into bands of equal size across their longer side
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set across [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                     ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1 }]
  set keyed {}
  foreach inst $flops x $xs y $ys {
    lappend keyed [list [expr { $across ? $y : $x }] $inst]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set size [expr { int(ceil(double([llength $sorted]) / $count)) }]

  for { set chain 0 } { $chain < $count } { incr chain } {
    set index [expr { $first + $chain }]
    set band [lrange $sorted [expr { $chain * $size }] [expr { ($chain + 1) * $size - 1 }]]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if { $scan_in == "NULL" || $scan_out == "NULL" } {
      utl::error FLW 903 "scan ports of chain $index are missing"
    }

    # Order the band from its scan input pin
    set pin_box [$scan_in getBBox]
    set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    set ordered [scan_order $band $pin_x $pin_y]

    # Feed the first flop from the scan input through a port buffer
    # The RTL leaves the scan inputs open and ties the scan outputs, so the flow's port buffering
    # gives them no buffer, and each port gets one here.
    set in_net [$scan_in getNet]
    if { $in_net == "NULL" } {
      set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $in_net
    }
    set buffered_in ""
    foreach iterm [$in_net getITerms] {
      if { ![$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
        set buffered_in [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if { $buffered_in == "" } {
      set in_buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$index"]
      $in_buffer setLocation $pin_x $pin_y
      $in_buffer setPlacementStatus PLACED
      set buffered_in [odb::dbNet_create $block "scan_in_buffered_$index"]
      [$in_buffer findITerm A] connect $in_net
      [$in_buffer findITerm Y] connect $buffered_in
    }
    scan_connect [[lindex $ordered 0] findITerm SI] $buffered_in

    # Link each flop's output to the next flop's scan input
    for { set position 1 } { $position < [llength $ordered] } { incr position } {
      set previous [lindex $ordered [expr { $position - 1 }]]
      scan_connect [[lindex $ordered $position] findITerm SI] [scan_output_net $block $previous]
    }

    # Drive the scan output from the last flop
    # The RTL ties the scan outputs low, so the tie cell goes once its net has no load left.
    # A port buffer from the flow is kept and fed from the last flop; otherwise one is added.
    set old_net [$scan_out getNet]
    set out_driver ""
    if { $old_net != "NULL" } {
      foreach iterm [$old_net getITerms] {
        if { [$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
          set out_driver [$iterm getInst]
        }
      }
    }
    if { $out_driver != "" } {
      set buffer_input [$out_driver findITerm A]
      set old_net [$buffer_input getNet]
      $buffer_input disconnect
      $buffer_input connect [scan_output_net $block [lindex $ordered end]]
    } else {
      $scan_out disconnect
      set out_box [$scan_out getBBox]
      set out_buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$index"]
      $out_buffer setLocation [expr { ([$out_box xMin] + [$out_box xMax]) / 2 }] [expr { ([$out_box yMin] + [$out_box yMax]) / 2 }]
      $out_buffer setPlacementStatus PLACED
      set out_net [odb::dbNet_create $block "scan_out_buffered_$index"]
      [$out_buffer findITerm A] connect [scan_output_net $block [lindex $ordered end]]
      [$out_buffer findITerm Y] connect $out_net
      $scan_out connect $out_net
    }
    if { $old_net != "NULL" && [llength [$old_net getBTerms]] == 0 } {
      set loads 0
      set ties {}
      foreach iterm [$old_net getITerms] {
        if { [$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
          lappend ties [$iterm getInst]
        } else {
          incr loads
        }
      }
      if { $loads == 0 } {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old_net
      }
    }

    # Measure the chain's length
    set length 0
    set previous ""
    foreach inst $ordered {
      lassign [$inst getLocation] x y
      if { $previous != "" } {
        lassign $previous px py
        set length [expr { $length + abs($x - $px) + abs($y - $py) }]
      }
      set previous [list $x $y]
    }
    lappend report [format "chain %2d on %-4s %5d flops, %7.0f um between flops" \
      $index $clock [llength $ordered] [expr { double($length) / $dbu }]]
  }
}

puts "Scan chains stitched:"
foreach line $report {
  puts "  $line"
}
