# rsm_top channel check

set limit_um [expr { [info exists ::env(CHANNEL_LIMIT_UM)] ? $::env(CHANNEL_LIMIT_UM) : 10.0 }]
set block [ord::get_db_block]
if { $block == "NULL" } {
  puts "FAIL no block in the database"
  exit 1
}
set microns [expr { double([$block getDbUnitsPerMicron]) }]
puts "Checking the channels of [$block getName]"

# Find the slices
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "rsm_slice" } {
    set box [$inst getBBox]
    lappend slices [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
}
if { [llength $slices] != 4 } {
  puts "FAIL expected four slices, found [llength $slices]"
  exit 1
}
set slices [lsort -integer -index 0 $slices]

set failures 0

# Measure the channels between neighbouring slices
foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
  set width [expr { ([lindex $east 0] - [lindex $west 2]) / $microns }]
  puts [format "Channel %s to %s: %.3f um" [lindex $west 4] [lindex $east 4] $width]
  if { $width > $limit_um || $width < 0 } {
    puts [format "FAIL channel between %s and %s is %.3f um" [lindex $west 4] [lindex $east 4] $width]
    incr failures
  }
}

# Measure the channel between the slice row and the strip
# The strip begins at the lowest row above the slices.
set row_top [tcl::mathfunc::max {*}[lmap slice $slices {lindex $slice 3}]]
set strip_bottom ""
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if { $y >= $row_top && ($strip_bottom == "" || $y < $strip_bottom) } {
    set strip_bottom $y
  }
}
if { $strip_bottom == "" } {
  puts "FAIL no rows above the slices"
  exit 1
}
set width [expr { ($strip_bottom - $row_top) / $microns }]
puts [format "Channel between the slice row and the strip: %.3f um" $width]
if { $width > $limit_um } {
  puts [format "FAIL channel between the slice row and the strip is %.3f um" $width]
  incr failures
}

if { $failures } {
  puts "Channel check failed: $failures channels over $limit_um um"
  exit 1
}
puts "Channel check passed (limit $limit_um um)"
