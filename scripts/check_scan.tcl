# Scan chain check

set block [ord::get_db_block]
if { $block == "NULL" } {
  puts "FAIL no block in the database"
  exit 1
}
if { ![info exists ::env(SCAN_CHAINS)] } {
  puts "FAIL SCAN_CHAINS is not set (clock port, first chain index and chain count for each clock)"
  exit 1
}
puts "Checking the scan chains of [$block getName]"

set failures {}
proc fail { message } {
  global failures
  lappend failures $message
  if { [llength $failures] <= 30 } {
    puts "FAIL $message"
  }
}

# Follow a net to the cells it feeds, through buffers and inverters
# Repair and hold fixing put buffers on chain nets, so these are passed.
proc chain_loads { net } {
  set loads {}
  set bterms {}
  set pending [list $net]
  set seen {}
  while { [llength $pending] } {
    set pending [lassign $pending current]
    if { [lsearch -exact $seen [$current getName]] >= 0 } {
      continue
    }
    lappend seen [$current getName]
    foreach bterm [$current getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        lappend bterms $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV|HB)} $master] } {
        set output [$inst findITerm Y]
        if { [$output getNet] != "NULL" } {
          lappend pending [$output getNet]
        }
        continue
      }
      lappend loads $iterm
    }
  }
  return [list $loads $bterms]
}

# Find the clock port behind a clock pin
proc clock_port { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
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

# Count the scan flops
set scan_flops [dict create]
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDF* $master] } {
    dict set scan_flops [$inst getName] 0
  } elseif { [regexp {^(DFF|DHL|DLL)} $master] } {
    lappend plain_flops "[$inst getName] ($master)"
  }
}
puts "Scan flops: [dict size $scan_flops]; plain flops: [llength $plain_flops]"
foreach flop $plain_flops {
  puts "  plain flop $flop"
}

# Trace each chain from its scan input
set total 0
foreach {clock first count} $::env(SCAN_CHAINS) {
  for { set index $first } { $index < $first + $count } { incr index } {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if { $scan_in == "NULL" || [$scan_in getNet] == "NULL" } {
      fail "scan_in\[$index\] is missing or unconnected"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set clocks {}
    set ended 0
    while { 1 } {
      lassign [chain_loads $net] loads bterms
      set scan_inputs {}
      foreach load $loads {
        if { [[$load getMTerm] getName] == "SI" && [string match SDF* [[[$load getInst] getMaster] getName]] } {
          lappend scan_inputs $load
        }
      }
      if { [llength $bterms] } {
        if { [llength $bterms] != 1 || [[lindex $bterms 0] getName] != "scan_out\[$index\]" } {
          fail "chain $index reaches [join [lmap bterm $bterms {$bterm getName}] {, }]"
        }
        if { [llength $scan_inputs] } {
          fail "chain $index feeds a scan input and its scan output from one net"
        }
        set ended 1
        break
      }
      if { [llength $scan_inputs] != 1 } {
        fail "chain $index breaks after $length flops: [llength $scan_inputs] scan inputs on [$net getName]"
        break
      }
      set flop [[lindex $scan_inputs 0] getInst]
      set name [$flop getName]
      if { ![dict exists $scan_flops $name] } {
        fail "chain $index enters $name, which is not a scan flop"
        break
      }
      if { [dict get $scan_flops $name] } {
        fail "chain $index enters $name a second time"
        break
      }
      dict set scan_flops $name 1
      incr length
      set flop_clock [clock_port [$flop findITerm CLK]]
      if { $flop_clock != $clock } {
        fail "chain $index on $clock holds $name, clocked by '$flop_clock'"
      }
      set net [[$flop findITerm QN] getNet]
      if { $net == "NULL" } {
        fail "chain $index ends at $name, whose output is open"
        break
      }
    }
    if { $ended } {
      puts [format "Chain %2d on %-4s: %5d flops" $index $clock $length]
    }
    incr total $length
  }
}

# Every scan flop sits on a chain
set missed [dict keys [dict filter $scan_flops value 0]]
if { [llength $missed] } {
  fail "[llength $missed] scan flops on no chain, such as [join [lrange $missed 0 4] {, }]"
}
puts "Flops on chains: $total of [dict size $scan_flops]"

if { [llength $failures] } {
  puts "Scan check failed: [llength $failures] problems"
  exit 1
}
puts "Scan check passed"
