# rsm_top power grid clean-up

source [file join [file dirname [info script]] supplies.tcl]

set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]

# Join the VSS straps across the strip edge
# The switched grid and the strip grid are drawn 1 um apart so that VDD_RT and VDD_AON keep their
# end-to-end spacing, and only VSS continues across the gap.
set region [$block findRegion RT_GRID]
set gap_bottom [[lindex [$region getBoundaries] 0] yMax]
set below {}
set above {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m9} continue
    if {[$box yMax] == $gap_bottom} {
      lappend below [list [$box xMin] [$box xMax] $swire]
    } elseif {[$box yMin] > $gap_bottom && [$box yMin] - $gap_bottom <= 1500} {
      dict set above [list [$box xMin] [$box xMax]] [$box yMin]
    }
  }
}
set joined 0
foreach strap $below {
  lassign $strap x0 x1 swire
  if {![dict exists $above [list $x0 $x1]]} {
    utl::error FLW 931 "VSS strap at x [expr {$x0 / 1000.0}] has no strip strap above it"
  }
  odb::dbSBox_create $swire $m9 $x0 $gap_bottom $x1 [dict get $above [list $x0 $x1]] STRIPE
  incr joined
}
if {$joined == 0 || $joined != [dict size $above]} {
  utl::error FLW 932 "joined $joined VSS straps of [dict size $above] in the strip"
}
puts "VSS straps joined across the strip edge: $joined"

# Remove the switched grid's bounding region
odb::dbRegion_destroy $region

# Check the supplies
check_supplies

# Cover the register files' supply pins
source [file join [file dirname [info script]] .. common macro_pin_covers.tcl]
