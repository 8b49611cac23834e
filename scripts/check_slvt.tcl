# SLVT share of a placed level

set limit_pct [expr { [info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 35.0 }]
set block [ord::get_db_block]
if { $block == "NULL" } {
  puts "FAIL no block in the database"
  exit 1
}

# Count standard cells by threshold voltage
# Taps, fill and decap are not logic, so they are left out of both counts.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set name [$master getName]
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL $name] } {
    incr slvt
  }
}
if { $cells == 0 } {
  puts "FAIL no standard cells in [$block getName]"
  exit 1
}

# Compare with the limit
set share [expr { 100.0 * $slvt / $cells }]
puts [format "SLVT share of %s: %d of %d standard cells, %.1f%% (limit %.1f%%)" [$block getName] $slvt $cells $share $limit_pct]
if { $share > $limit_pct } {
  puts "FAIL SLVT share above the limit"
  exit 1
}
puts "SLVT check passed"
