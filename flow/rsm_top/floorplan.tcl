# rsm_top floorplan

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ::dbu [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc to_um {value} {
  return [expr {double($value) / $::dbu}]
}

# Find the slices
set slice_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rsm_slice"} { lappend slice_names [$inst getName] }
}
set slices [lmap name [lsort -dictionary $slice_names] {$block findInst $name}]
if {[llength $slices] != 4} {
  utl::error FLW 901 "expected four rsm_slice instances, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set outline [top_outline [to_um [$slice_master getWidth]] [to_um [$slice_master getHeight]] \
  $::env(SLICE_CHANNEL) $::env(BAND_ROWS) $::env(STRIP_HEIGHT)]
puts "Outline: die [dict get $outline die], slice channel [format %.3f [dict get $outline channel]] um"

# Place the slices in a row along the south edge
foreach inst $slices x [dict get $outline slice_x] {
  $inst setOrient R0
  $inst setLocation [to_dbu $x] [to_dbu [dict get $outline slice_y]]
  $inst setPlacementStatus FIRM
  puts "Placed [$inst getName] at [format {%.3f %.3f} $x [dict get $outline slice_y]]"
}

# Remove the rows between the band and the strip
# Only the port buffer band lies below the strip, so the slice row and its channels keep no cells.
lassign [dict get $outline band] band_bottom band_top
lassign [dict get $outline strip] strip_bottom strip_top
set removed 0
foreach row [$block getRows] {
  set y [to_um [[$row getBBox] yMin]]
  if {$y >= $band_top - 1e-3 && $y < $strip_bottom - 1e-3} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "Removed $removed rows between the band and the strip"

# Collect the traversal nets
# Each traversal port has one rsm_port_buffer bit between its pin and the slice pin.
set port_buffers {}
set traversal_nets {}
set slice_pin_of {}
foreach bterm [$block getBTerms] {
  if {![string match trv* [$bterm getName]]} continue
  set outer [$bterm getNet]
  set buffer ""
  foreach iterm [$outer getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "rsm_slice"} { set buffer [$iterm getInst] }
  }
  if {$buffer eq ""} {
    utl::error FLW 902 "[$bterm getName] reaches no port buffer"
  }
  set inner ""
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      if {$net ne "NULL" && $net ne $outer} { set inner $net }
    }
  }
  foreach iterm [$inner getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "rsm_slice"} { dict set slice_pin_of [$bterm getName] $iterm }
  }
  if {![dict exists $slice_pin_of [$bterm getName]]} {
    utl::error FLW 903 "[$bterm getName] reaches no slice pin through [$buffer getName]"
  }
  lappend port_buffers $buffer
  lappend traversal_nets $outer $inner
}
puts "Traversal ports: [llength $port_buffers], each with its own port buffer"

# Keep the traversal nets as written
# A repair buffer on them would be an always-on cell on a VDD_RT net, which needs a clamp of its own.
# The port buffers themselves stay free to be sized, because a slice input pin carries about 20 fF
# of the slice's own wire, which the smallest buffer drives with a 160 ps slew.
foreach net $traversal_nets { $net setDoNotTouch 1 }

# Keep the slice outputs unbuffered up to their clamps
# A buffer ahead of a clamp would sit in the always-on strip with a switched input.
set clamped 0
foreach inst $slices {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [string match trv* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    $net setDoNotTouch 1
    incr clamped
  }
}
puts "Slice outputs held up to their clamps: $clamped"

# Fence the port buffers into the VDD_RT band
# The region reaches 0.7 um past the band's rows at both ends so that its outer rails keep their vias.
# It stops short of the south edge, whose M5 pins would block the band's straps.
lassign [dict get $outline core] core_x0 core_y0 core_x1 core_y1
set region [odb::dbRegion_create $block PD_RT]
odb::dbBox_create $region [to_dbu $core_x0] [to_dbu [expr {$band_bottom - 0.7}]] [to_dbu $core_x1] [to_dbu [expr {$band_top + 0.7}]]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region PD_RT]
foreach inst $port_buffers { $group addInst $inst }

# Find a pin's layer and centre
proc pin_shape {iterm} {
  set box [$iterm getBBox]
  set layer ""
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] { set layer [[$geometry getTechLayer] getName] }
  }
  return [list $layer [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Place the traversal pins on the south edge, each below its slice pin
foreach name [dict keys $slice_pin_of] {
  lassign [pin_shape [dict get $slice_pin_of $name]] layer x y
  if {[[$tech findLayer $layer] getDirection] ne "VERTICAL"} { set layer M5 }
  place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary
}
puts "Placed [dict size $slice_pin_of] traversal pins on the south edge"

# Place pins along an edge in the order given
proc place_edge {names layer edge start step} {
  set position $start
  foreach name $names {
    if {$edge eq "north"} {
      place_pin -pin_name $name -layer $layer -location [list $position [to_um [[[ord::get_db_block] getDieArea] yMax]]] \
        -pin_size {0.024 0.192} -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list 0 $position] -pin_size {0.192 0.024} -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Place the AXI pins on the north edge around the clock
# Read channels lie west of clk, above the refill return buffer, and write channels east of it.
lassign [dict get $outline die] die_x0 die_y0 die_x1 die_y1
set centre [expr {round(($die_x1 / 2) / 0.048) * 0.048 + 0.012}]
set pitch 0.144
set read_side [ports_matching {m_axi_ar* m_axi_r*}]
set write_side [ports_matching {m_axi_aw* m_axi_w* m_axi_b*}]
place_edge [lreverse $read_side] M5 north [expr {$centre - 4 * $pitch}] [expr {-$pitch}]
place_edge [list clk] M5 north $centre 0
place_edge $write_side M5 north [expr {$centre + 4 * $pitch}] $pitch
puts "Placed [llength $read_side] read and [llength $write_side] write AXI pins on the north edge"

# Place APB, power handshake, resets and scan on the west edge of the strip
set west [ports_matching {pclk presetn apb_* pwr_* rst_n scan_mode scan_en scan_in* scan_out*}]
set west_top [expr {round(($strip_top - 1.0) / 0.048) * 0.048 + 0.012}]
place_edge $west M4 west $west_top -0.192
puts "Placed [llength $west] pins on the west edge"

# Check that every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set placed 0
  foreach bpin [$bterm getBPins] { if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 } }
  if {!$placed} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
  utl::error FLW 904 "ports without a place: [lrange $unplaced 0 9]"
}
