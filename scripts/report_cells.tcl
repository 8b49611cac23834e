# Cells as placed

set block [ord::get_db_block]
if { $block == "NULL" } {
  puts "FAIL no block in the database"
  exit 1
}

# Count the instances by kind
set counts [dict create logic 0 flops 0 buffers 0 clock_gates 0 taps 0 fill 0 macros 0]
set area [dict create logic 0.0 flops 0.0 buffers 0.0 clock_gates 0.0 taps 0.0 fill 0.0 macros 0.0]
set microns [expr { double([$block getDbUnitsPerMicron]) }]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    set kind macros
  } elseif { [regexp {^(FILLER|DECAP)} $name] } {
    set kind fill
  } elseif { [string match TAPCELL* $name] } {
    set kind taps
  } elseif { [regexp {^(SDF|DFF|DHL|DLL)} $name] } {
    set kind flops
  } elseif { [string match ICG* $name] } {
    set kind clock_gates
  } elseif { [regexp {^(BUF|HB|INV|CKINV)} $name] } {
    set kind buffers
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict set area $kind [expr { [dict get $area $kind] + [$master getWidth] * [$master getHeight] / $microns / $microns }]
}

# Report
set placed [expr { [dict get $counts logic] + [dict get $counts flops] + [dict get $counts buffers] + [dict get $counts clock_gates] }]
if { $placed == 0 } {
  puts "FAIL no standard cells in [$block getName]"
  exit 1
}
puts "Cells as placed in [$block getName]:"
foreach kind [dict keys $counts] {
  puts [format "  %-12s %7d  %10.1f um2" $kind [dict get $counts $kind] [dict get $area $kind]]
}
puts [format "  %-12s %7d  (standard cells without taps, fill and decap)" placed $placed]
