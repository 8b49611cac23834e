# Scan chain order by clock arrival

source [file join [file dirname [info script]] scan_order.tcl]

set block [ord::get_db_block]
set bin_ps 5.0

# Follow a net to the scan input it feeds, through buffers
# Each buffer on the net is tried in turn. Repair can hang a link's scan input on a wire buffer
# that also drives functional pins, so such buffers are followed too. Only the buffers behind the
# last shared one drive the link alone, and only those are returned for removal.
proc scan_link_end { net {depth 0} } {
  if { $depth >= 32 } {
    return [list "" {} 0]
  }
  set candidates {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [[$iterm getMTerm] getName] == "SI" && [string match SDF* $master] } {
      return [list $iterm {} 1]
    }
    if { [regexp {^(BUF|HB)} $master] && [[$inst findITerm Y] getNet] != "NULL" } {
      lappend candidates $inst
    }
  }
  foreach inst $candidates {
    set output [[$inst findITerm Y] getNet]
    lassign [scan_link_end $output [expr { $depth + 1 }]] end buffers alone
    if { $end == "" } {
      continue
    }
    if { $alone && [llength [$output getITerms]] == 2 && [llength [$output getBTerms]] == 0 } {
      return [list $end [linsert $buffers 0 $inst] 1]
    }
    return [list $end $buffers 0]
  }
  return [list "" {} 0]
}

# Reorder each chain so that clock arrival falls along it
# Chains were stitched by location before the tree, and neighbours on gated and ungated branches
# then differ by up to 70 ps, which fails hold on the link. Each chain keeps its flops, and takes
# them in falling bins of fast-corner clock arrival, each bin in lanes by location. A link then
# never runs into a flop clocked more than one bin later.
set report {}
foreach {clock first count} $::env(SCAN_CHAINS) {
  for { set index $first } { $index < $first + $count } { incr index } {
    set scan_in [$block findBTerm "scan_in\[$index\]"]

    # Trace the chain's flop to flop links
    # Port and hold buffers on a link drive one pin each, so a link is followed through them.
    # The first link keeps its buffers as the chain's entry, and the others are noted for removal.
    set flops {}
    set link_buffers {}
    set net [$scan_in getNet]
    set entry ""
    while { 1 } {
      lassign [scan_link_end $net] next buffers
      if { $next == "" } {
        break
      }
      if { [llength $flops] == 0 } {
        set entry [$next getNet]
      } else {
        lappend link_buffers {*}$buffers
      }
      set next [$next getInst]
      lappend flops $next
      set net [[$next findITerm QN] getNet]
    }
    if { [llength $flops] == 0 } {
      utl::error FLW 921 "chain $index: no scan flop after scan_in"
    }

    # Find the scan output's pin on the last flop's net
    # The walk goes back from the port through its output buffers to the net the last flop drives.
    # The chain is cut ahead of the first buffer that also drives other pins, because repair can
    # hang functional loads on a buffer between the last flop and the port.
    set exit_pin [$block findBTerm "scan_out\[$index\]"]
    set cut_pin $exit_pin
    set shared 0
    while { 1 } {
      set out_net [$exit_pin getNet]
      set driver ""
      foreach iterm [$out_net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        }
      }
      if { $driver == "" } {
        utl::error FLW 920 "chain $index: scan_out has no driver"
      }
      set driver_inst [$driver getInst]
      set loads [expr { [llength [$out_net getITerms]] + [llength [$out_net getBTerms]] - 1 }]
      if { $loads > 1 } {
        set shared 1
      }
      if { [string match SDF* [[$driver_inst getMaster] getName]] } {
        break
      }
      if { ![regexp {^(BUF|HB)} [[$driver_inst getMaster] getName]] } {
        utl::error FLW 922 "chain $index: scan_out is driven by [$driver_inst getName]"
      }
      set exit_pin [$driver_inst findITerm A]
      if { !$shared } {
        set cut_pin $exit_pin
      }
    }
    if { $driver_inst != [lindex $flops end] } {
      utl::error FLW 923 "chain $index: scan_out follows [$driver_inst getName], not the chain's last flop"
    }
    set exit_pin $cut_pin

    # Bin the flops by fast-corner clock arrival, latest first
    set bins [dict create]
    set arrivals {}
    foreach inst $flops {
      set arrival [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
      lappend arrivals $arrival
      dict lappend bins [expr { -int(floor($arrival / $bin_ps)) }] $inst
    }
    set ordered {}
    set pin_box [$scan_in getBBox]
    set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    foreach bin [lsort -integer [dict keys $bins]] {
      set part [scan_order [dict get $bins $bin] $pin_x $pin_y]
      lappend ordered {*}$part
      lassign [[lindex $part end] getLocation] pin_x pin_y
    }

    # Connect the new order
    foreach inst $ordered {
      [$inst findITerm SI] disconnect
    }
    [[lindex $ordered 0] findITerm SI] connect $entry
    for { set position 1 } { $position < [llength $ordered] } { incr position } {
      set previous [lindex $ordered [expr { $position - 1 }]]
      [[lindex $ordered $position] findITerm SI] connect [[$previous findITerm QN] getNet]
    }
    set last_net [[[lindex $ordered end] findITerm QN] getNet]
    if { $last_net == "NULL" } {
      set last_net [odb::dbNet_create $block "[[lindex $ordered end] getName]_scan_qn"]
      [[lindex $ordered end] findITerm QN] connect $last_net
    }
    $exit_pin disconnect
    $exit_pin connect $last_net

    # Remove the old links' buffers, which now drive nothing
    foreach buffer $link_buffers {
      set output [[$buffer findITerm Y] getNet]
      [$buffer findITerm A] disconnect
      odb::dbInst_destroy $buffer
      if { $output != "NULL" } {
        odb::dbNet_destroy $output
      }
    }
    lappend report [format "chain %2d: %5d flops in %d arrival bins from %.1f to %.1f ps, %d link buffers removed" \
      $index [llength $ordered] [dict size $bins] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [llength $link_buffers]]
  }
}
estimate_parasitics -placement
puts "Scan chains reordered by clock arrival:"
foreach line $report {
  puts "  $line"
}
