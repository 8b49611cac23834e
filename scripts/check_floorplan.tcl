# rsm_slice floorplan check

set halo 2.0
set utilization_max 56.0
set utilization_min 44.0
set aspect_min 2.8
set aspect_max 3.2
set signal_layers {M1 M2 M3 M4 M5 M6}
set config [file join [file dirname [info script]] .. flow rsm_slice config.mk]

set failures {}
proc fail { message } {
  global failures
  lappend failures $message
  if { [llength $failures] <= 30 } {
    puts "FAIL $message"
  }
}

if { [ord::get_db_block] eq "NULL" } {
  puts "FAIL no database: run openroad -db PLACED.odb -exit scripts/check_floorplan.tcl"
  exit 1
}
set block [ord::get_db_block]
set microns [expr { double([$block getDbUnitsPerMicron]) }]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um { value } {
  global microns
  return [expr { $value / $microns }]
}
puts "Checking the floorplan of [$block getName]"

# Sort instances
set macros {}
set cell_area 0.0
set macro_area 0.0
set placed_cells 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    lappend macros $inst
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set type [$master getType]
  if { $type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]] } continue
  set cell_area [expr { $cell_area + $area }]
  if { $type eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]] } {
    incr taps
  } else {
    incr placed_cells
  }
}

# Measure the keep-outs inside the core
proc clip_to_core { box } {
  global core halo
  set grow [expr { round($halo * [$::block getDbUnitsPerMicron]) }]
  return [list \
    [expr { max([$box xMin] - $grow, [$core xMin]) }] [expr { max([$box yMin] - $grow, [$core yMin]) }] \
    [expr { min([$box xMax] + $grow, [$core xMax]) }] [expr { min([$box yMax] + $grow, [$core yMax]) }]]
}
set keepouts {}
foreach macro $macros {
  lappend keepouts [clip_to_core [$macro getBBox]]
}

# Add up the union of the keep-outs by strips between their edges
set edges {}
foreach box $keepouts {
  lappend edges [lindex $box 0] [lindex $box 2]
}
set edges [lsort -integer -unique $edges]
set keepout_area 0.0
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set spans {}
  foreach box $keepouts {
    if { [lindex $box 0] <= $left && [lindex $box 2] >= $right } {
      lappend spans [list [lindex $box 1] [lindex $box 3]]
    }
  }
  set covered 0
  set reach -1
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span bottom top
    if { $bottom > $reach } {
      set covered [expr { $covered + $top - $bottom }]
    } elseif { $top > $reach } {
      set covered [expr { $covered + $top - $reach }]
    }
    set reach [expr { max($reach, $top) }]
  }
  set keepout_area [expr { $keepout_area + [um [expr { $right - $left }]] * [um $covered] }]
}

# Report utilization
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set utilization [expr { 100.0 * $cell_area / ($core_area - $keepout_area) }]
set total_utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
puts [format "Core: %.3f x %.3f um, %.1f um2; die %.3f x %.3f um" \
  [um [$core dx]] [um [$core dy]] $core_area [um [$die dx]] [um [$die dy]]]
puts [format "Placed cells: %d standard cells, %d taps, %.1f um2 with taps" $placed_cells $taps $cell_area]
puts [format "Utilization: %.1f%% of the core less macros and halos (%.1f um2 free)" \
  $utilization [expr { $core_area - $keepout_area }]]
puts [format "Utilization: %.1f%% cells and macros over the core" $total_utilization]
if { $utilization > $utilization_max || $utilization < $utilization_min } {
  fail [format "utilization %.1f%% outside %.0f to %.0f%%" $utilization $utilization_min $utilization_max]
}

# Check the block's aspect
# The block is four slices in a row with the strip above, and its outline follows from the
# slice's die and the top's settings as the top's flow computes it.
set top_config [file join [file dirname [info script]] .. flow rsm_top config.mk]
set channel [open $top_config]
set top_settings [read $channel]
close $channel
set top_values {}
foreach name {SLICE_CHANNEL BAND_ROWS STRIP_HEIGHT} {
  if { [regexp -line "^export $name\\s*=\\s*(\\S+)" $top_settings -> value] } {
    lappend top_values $value
  } else {
    fail "$name is not set in $top_config"
  }
}
if { [llength $top_values] == 3 } {
  source [file join [file dirname [info script]] .. flow rsm_top outline.tcl]
  set outline [top_outline [um [$die dx]] [um [$die dy]] {*}$top_values]
  lassign [dict get $outline die] -> -> block_width block_height
  set aspect [expr { $block_width / $block_height }]
  puts [format "Block: %.3f x %.3f um, %.0f um2, aspect %.2f:1" $block_width $block_height \
    [expr { $block_width * $block_height }] $aspect]
  if { $aspect < $aspect_min || $aspect > $aspect_max } {
    fail [format "block aspect %.2f:1 outside %.1f to %.1f" $aspect $aspect_min $aspect_max]
  }
}

# Check the banks
if { [llength $macros] != 4 } {
  fail "expected four SRAM banks, found [llength $macros]"
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set orientation [$macro getOrient]
  set west [expr { [$box xMin] - [$core xMin] < [$core xMax] - [$box xMax] }]
  set pin_x 0.0
  set pins 0
  foreach iterm [$macro getITerms] {
    if { [$iterm getSigType] ne "SIGNAL" } continue
    set pin_box [$iterm getBBox]
    set pin_x [expr { $pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 }]
    incr pins
  }
  set pin_x [expr { $pin_x / max($pins, 1) }]
  set pins_east [expr { $pin_x > ([$box xMin] + [$box xMax]) / 2.0 }]
  if { $west } {
    set side west
    set expected MY
    set flush [expr { [$box xMin] == [$core xMin] }]
    set facing [expr { $pins_east ? "east" : "west" }]
    set wanted east
  } else {
    set side east
    set expected R0
    set flush [expr { [$box xMax] == [$core xMax] }]
    set facing [expr { $pins_east ? "east" : "west" }]
    set wanted west
  }
  puts "Bank $name: [[$macro getMaster] getName] $orientation on the $side edge, pins facing $facing"
  if { [[$macro getMaster] getName] ne "fakeram_256x64" } {
    fail "$name is [[$macro getMaster] getName], not fakeram_256x64"
  }
  if { $orientation ne $expected } {
    fail "$name on the $side edge is $orientation, not $expected"
  }
  if { $facing ne $wanted } {
    fail "$name on the $side edge has its pins facing $facing"
  }
  if { !$flush } {
    fail "$name is not flush with the core's $side edge"
  }
}

# Check the halos
foreach box $keepouts macro $macros {
  lassign $box left bottom right top
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] < $right && $left < [$row_box xMax] && [$row_box yMin] < $top && $bottom < [$row_box yMax] } {
      fail "row [$row getName] enters the halo of [$macro getName]"
      break
    }
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } continue
  set cell [$inst getBBox]
  foreach box $keepouts macro $macros {
    lassign $box left bottom right top
    if { [$cell xMin] < $right && $left < [$cell xMax] && [$cell yMin] < $top && $bottom < [$cell yMax] } {
      fail "[$inst getName] lies in the halo of [$macro getName]"
    }
  }
}
puts "Halos checked"

# Check the pin sides and layers
set middle [expr { ([$die xMin] + [$die xMax]) / 2 }]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 } {
    fail "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    if { $layer ne "M8" } {
      fail "supply port $name is on $layer, not M8"
    }
    continue
  }
  if { $layer ni $signal_layers } {
    fail "port $name is on $layer, above M6"
  }
  if { [string match trv_* $name] } {
    if { [$box yMin] != [$die yMin] } {
      fail "traversal port $name is not on the south edge"
    }
    set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set in_west [expr { $centre < $middle }]
    if { ([regexp {^trv_(req|rsp)0_} $name] && !$in_west) || ([regexp {^trv_(req|rsp)1_} $name] && $in_west) } {
      fail "traversal port $name is out of port order"
    }
  } elseif { [$box yMax] != [$die yMax] } {
    fail "port $name is not on the north edge"
  }
  set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
  if { $name eq "clk" && abs($centre - $middle) > 2 * $microns } {
    fail "clk is [format %.1f [um [expr { $centre - $middle }]]] um from the north centre"
  }
}
puts "Pins checked: [llength [$block getBTerms]]"

# Check the routing layer setting
set channel [open $config]
set settings [read $channel]
close $channel
if { ![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $settings -> top_layer] } {
  fail "MAX_ROUTING_LAYER is not set in $config"
} elseif { $top_layer ni $signal_layers } {
  fail "MAX_ROUTING_LAYER is $top_layer, above M6"
} else {
  puts "Routing layers: up to $top_layer"
}

# Report
if { [llength $failures] } {
  puts "Floorplan check failed: [llength $failures] problems"
  exit 1
}
puts "Floorplan check passed"
