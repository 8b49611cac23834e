# rsm_top clock arrival report

# Read one corner's views
# Run through the top's flow (make top-clock-report) so that the kit's library lists are set.
foreach name {CLOCK_ODB CLOCK_MODE CLOCK_CORNER} {
  if { ![info exists ::env($name)] } {
    puts "clock-report: $name is not set"
    exit 1
  }
}
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set kit_libs [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]
set slice_lib [file join $::env(SLICE_VIEWS) rsm_slice_$corner.lib]
foreach lib [concat $::env($kit_libs) $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $slice_lib] {
  if { ![file exists $lib] } {
    puts "clock-report: no $lib"
    exit 1
  }
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(TOP_CONSTRAINTS)/$mode.sdc
set_propagated_clock [all_clocks]
if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne "" } {
  read_spef $::env(CLOCK_SPEF)
  set wires "extracted"
} elseif { [info exists ::env(CLOCK_GLOBAL_ROUTE)] && $::env(CLOCK_GLOBAL_ROUTE) eq "1" } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
  set wires "estimated from the global route"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "estimated from placement"
}
puts "Clock arrivals of [[ord::get_db_block] getName] in $mode at $corner, wires $wires"

# Pick the late arrival at SS and TT and the early one at FF
# A register whose clock is stopped by case analysis has no arrival and is left out.
set property [expr { $corner eq "fast" ? "arrival_min_rise" : "arrival_max_rise" }]
proc arrival { pin } {
  global property
  set value [get_property $pin $property]
  if { ![string is double -strict $value] || abs($value) > 1e9 } {
    return ""
  }
  return $value
}

# Read the slice's insertion delay from its model
set model [open $slice_lib]
set text [read $model]
close $model
set insertion {}
foreach kind {min max} {
  if { ![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(\\w+\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value] } {
    puts "clock-report: no $kind clock tree path in $slice_lib"
    exit 1
  }
  lappend insertion $value
}
lassign $insertion insertion_min insertion_max
set insertion_mid [expr { ($insertion_min + $insertion_max) / 2.0 }]
# A slice's registers are its clk pin's arrival plus the model's insertion: the late one at SS and
# TT, the early one at FF
set slice_insertion [expr { $corner eq "fast" ? $insertion_min : $insertion_max }]

# The arrival at a port register, a slice's registers counted behind its clk pin
proc register_arrival { pin } {
  global slice_insertion
  set value [arrival $pin]
  if { $value ne "" && [get_property [get_cells -of_objects $pin] ref_name] eq "rsm_slice" } {
    set value [expr { $value + $slice_insertion }]
  }
  return $value
}

# Summarize a set of clock pins
proc summary { pins } {
  set values {}
  foreach pin $pins {
    set value [register_arrival $pin]
    if { $value ne "" } {
      lappend values $value
    }
  }
  if { [llength $values] == 0 } {
    return ""
  }
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  set values [lsort -real $values]
  return [list [llength $values] [expr { $sum / [llength $values] }] [lindex $values 0] [lindex $values end]]
}

# Report the top's own registers
set register_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"]
set clocked [summary $register_pins]
if { $clocked eq "" } {
  puts "clock-report: no clocked register"
  exit 1
}
lassign $clocked count mean low high
puts [format "Top registers: %d clocked, mean %.1f ps, from %.1f to %.1f ps" $count $mean $low $high]

# Report the worst clock slew at a register
set worst_slew 0.0
set worst_pin ""
set slow_pins 0
foreach pin $register_pins {
  set slew [get_property $pin slew_max_rise]
  if { [string is double -strict $slew] && $slew > $worst_slew } {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if { [string is double -strict $slew] && $slew > 60.0 } {
    incr slow_pins
  }
}
puts [format "Register clock slew: worst %.1f ps at %s, %d pins above 60 ps" $worst_slew $worst_pin $slow_pins]

# Report the worst clock slew at a macro
# The register files' clock pins are clock pins too, and sign-off's slew bound covers them.
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "is_clock"]
if { [llength $macro_pins] == 0 } {
  puts "clock-report: no macro clock pin"
  exit 1
}
set worst_slew 0.0
set worst_pin ""
set slow_pins 0
foreach pin $macro_pins {
  set slew [get_property $pin slew_max_rise]
  if { ![string is double -strict $slew] } {
    continue
  }
  if { $slew > $worst_slew } {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if { $slew > 60.0 } {
    incr slow_pins
  }
}
puts [format "Macro clock slew: worst %.1f ps at %s, %d of %d pins above 60 ps" $worst_slew $worst_pin $slow_pins [llength $macro_pins]]

# Report the port registers
# They are the top's registers in the fanout of an input or the fanin of an output, the scan
# ports aside, as sign-off counts them.
set inputs [get_ports -filter "direction == input"]
set inputs [lsearch -all -inline -not -regexp [lmap port $inputs { get_full_name $port }] {^(clk|pclk|scan_en|scan_mode)$}]
set registers [dict create]
foreach register [all_registers -edge_triggered] {
  dict set registers [get_full_name $register] 1
}
set port_cells {}
foreach cell [concat [get_cells -of_objects [get_fanout -from [get_ports $inputs] -endpoints_only -flat]] \
  [get_cells -of_objects [get_fanin -to [all_outputs] -startpoints_only -flat]]] {
  if { [dict exists $registers [get_full_name $cell]] } {
    lappend port_cells [get_full_name $cell]
  }
}
set port_cells [lsort -unique $port_cells]
set limit [expr { max(0.05 * 1111.0, 30.0) }]
foreach clock {clk pclk} {
  set pins {}
  foreach cell $port_cells {
    foreach pin [get_pins -of_objects [get_cells $cell] -filter "is_clock"] {
      set pin_clocks [get_property $pin clocks]
      if { [llength $pin_clocks] > 0 && [get_name [lindex $pin_clocks 0]] eq $clock } {
        lappend pins $pin
      }
    }
  }
  set result [summary $pins]
  if { $result eq "" } {
    puts "Port registers on $clock: none clocked in this mode"
    continue
  }
  lassign $result count mean low high
  set over 0
  foreach pin $pins {
    set value [register_arrival $pin]
    if { $value ne "" && abs($value - $mean) > $limit } {
      incr over
      puts [format "  port register beyond the bound: %s at %+.1f ps" [get_full_name $pin] [expr { $value - $mean }]]
    }
  }
  puts [format "Port registers on %s: %d, mean %.1f ps, from %+.1f to %+.1f ps about it, %d beyond %.1f ps" \
    $clock $count $mean [expr { $low - $mean }] [expr { $high - $mean }] $over $limit]
}

# Report each slice's clk pin against its link registers
puts [format "Slice insertion delay (model): %.1f to %.1f ps" $insertion_min $insertion_max]
foreach slice [lsort [lmap cell [get_cells -filter "ref_name == rsm_slice"] { get_full_name $cell }]] {
  set pin [get_pins $slice/clk]
  set value [arrival $pin]
  if { $value eq "" } {
    puts "Slice $slice: clk pin not clocked in this mode"
    continue
  }
  if { ![regexp {([0-9])$} $slice -> index] } {
    puts "clock-report: no slice index in $slice"
    exit 1
  }
  set link_pins {}
  foreach register_pin $register_pins {
    if { [string first "gen_slice\[$index\].u_link." [get_full_name $register_pin]] == 0 } {
      lappend link_pins $register_pin
    }
  }
  set links [summary $link_pins]
  if { $links eq "" } {
    puts [format "Slice %s: clk pin %.1f ps, registers behind it at %.1f ps, link registers not clocked" \
      $slice $value [expr { $value + $insertion_mid }]]
    continue
  }
  lassign $links count mean
  puts [format "Slice %s: clk pin %.1f ps, registers behind it at %.1f ps, %d link registers at %.1f ps, skew %+.1f ps" \
    $slice $value [expr { $value + $insertion_mid }] $count $mean [expr { $value + $insertion_mid - $mean }]]
}
