# rsm_slice pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]
set width [expr { ([$die xMax] - [$die xMin]) / double($microns) }]
set height [expr { ([$die yMax] - [$die yMin]) / double($microns) }]

proc ports_in_order { patterns } {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if { [string match $pattern [$bterm getName]] } {
        lappend found [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Place a row of pins on the south or north edge with one of them at a given point
# Every signal pin is on M5, one in four tracks. The top places the slices on a 0.432 um step,
# so these tracks are the top's M5 tracks too.
proc place_row { names y anchor point } {
  set track 0.048
  set pitch [expr { 4 * $track }]
  set x [expr { $point - $anchor * $pitch }]
  set x [expr { round(($x - 0.012) / $track) * $track + 0.012 }]
  set first $x
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
    set x [expr { $x + $pitch }]
  }
  puts [format "Placed %d pins at y %.3f from x %.3f to %.3f" [llength $names] $y $first [expr { $x - $pitch }]]
}

# Place the traversal ports on the south edge in port order
# Port 0 is centred on the west half and port 1 on the east half, as the pipeline stage below lays them out.
foreach port {0 1} point [list [expr { $width / 4 }] [expr { 3 * $width / 4 }]] {
  set names [ports_in_order [list trv_req${port}_valid trv_req${port}_ready trv_req${port}_op* trv_req${port}_first \
    trv_req${port}_slot* trv_req${port}_entry0* trv_req${port}_entry1* \
    trv_rsp${port}_valid trv_rsp${port}_ready trv_rsp${port}_slot* trv_rsp${port}_status* trv_rsp${port}_entry*]]
  place_row $names 0.096 [expr { ([llength $names] - 1) / 2.0 }] $point
}

# Interleave the spill and refill data bits
# Bits 0 to 127 belong to banks 0 and 1 on the west side and bits 128 to 255 to banks 2 and 3 on the east side.
proc data_bits { low high } {
  set names {}
  for { set bit $low } { $bit <= $high } { incr bit } {
    lappend names "spill_data\[$bit\]" "fill_rsp_data\[$bit\]"
  }
  return $names
}

# Place the engine, reset and scan pins on the north edge with clk at the centre
# They all come from the strip to the north, across the channel.
set control [ports_in_order {spill_valid spill_slot* spill_block* spill_credit fill_req_* \
  fill_rsp_valid fill_rsp_slot* fill_rsp_error fill_rsp_credit cfg_* evt_* idle rst_n scan_*}]
set half [expr { [llength $control] / 2 }]
set north [concat [data_bits 0 127] [lrange $control 0 [expr { $half - 1 }]] clk \
  [lrange $control $half end] [data_bits 128 255]]
place_row $north [expr { $height - 0.096 }] [lsearch -exact $north clk] [expr { $width / 2 }]

# Check that every signal port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } continue
  set placed 0
  foreach bpin [$bterm getBPins] {
    if { [$bpin getPlacementStatus] ne "NONE" } {
      set placed 1
    }
  }
  if { !$placed } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] } {
  utl::error FLW 930 "ports without a place: [lrange $unplaced 0 9]"
}
