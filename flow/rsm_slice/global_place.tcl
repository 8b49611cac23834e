# After global placement

# Release the pin edge blockages
set block [ord::get_db_block]
set released 0
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] < 100 } {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
puts "Partial blockages released: $released"

# Stitch the scan chains
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
