# SRAM bank placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set microns [$block getDbUnitsPerMicron]
set core_left [expr { [$core xMin] / double($microns) }]
set core_right [expr { [$core xMax] / double($microns) }]
set core_bottom [expr { [$core yMin] / double($microns) }]
set core_top [expr { [$core yMax] / double($microns) }]
set halo 2.0
set row_height 0.27

# Find the banks in name order
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lsort -dictionary -index 0 $banks]
if { [llength $banks] != 4 } {
  utl::error FLW 910 "expected four SRAM banks, found [llength $banks]"
}
set master [[lindex $banks 0 1] getMaster]
set bank_width [expr { [$master getWidth] / double($microns) }]
set bank_height [expr { [$master getHeight] / double($microns) }]

# Stack two banks on each side edge
# The banks sit flush with the core edge, because rows narrower than 14 um beside a bank
# get no taps. The gap between a pair is two halos, so no row is left inside it.
set column_height [expr { 2 * $bank_height + 2 * $halo }]
set offset [expr { round(($core_top - $core_bottom - $column_height) / 2 / $row_height) * $row_height }]
set lower [expr { $core_bottom + $offset }]
set upper [expr { $lower + $bank_height + 2 * $halo }]
set east [expr { $core_right - $bank_width }]

# Place banks 0 and 1 west, pins east, and banks 2 and 3 east, pins west
set places [list \
  [list $core_left $lower MY] [list $core_left $upper MY] \
  [list $east $lower R0] [list $east $upper R0]]
foreach bank $banks place $places {
  lassign $place x y orientation
  place_macro -macro_name [lindex $bank 0] -location [list $x $y] -orientation $orientation
  [lindex $bank 1] setPlacementStatus LOCKED
  puts "Placed [lindex $bank 0] at $x $y $orientation"
}

# Keep rows free along each pin edge
# A partial blockage four microns wide beside each pin edge leaves room for the crossbar
# and for the hold buffers that the typical-only SRAM view asks for at FF. The blockages
# steer global placement only and are removed after it, because the detailed placer
# treats every blockage as a full one.
set strip 4.0
set west_edge [expr { $core_left + $bank_width + $halo }]
set east_edge [expr { $east - $halo }]
foreach y [list $lower $upper] {
  set top [expr { $y + $bank_height }]
  create_blockage -region [list $west_edge $y [expr { $west_edge + $strip }] $top] -max_density 50
  create_blockage -region [list [expr { $east_edge - $strip }] $y $east_edge $top] -max_density 50
}
