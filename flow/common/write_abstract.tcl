# Block abstract

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr { [$die xMax] / double($microns) }]
set height [expr { [$die yMax] / double($microns) }]

# Write the size and pins
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# Find the supply pin layer and the signal pin layers
set supply_level 0
set pin_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if { [$bterm getSigType] in {POWER GROUND} } {
        set supply_level [expr { max($supply_level, [$layer getRoutingLevel]) }]
      } elseif { [$layer getName] ni $pin_layers } {
        lappend pin_layers [$layer getName]
      }
    }
  }
}
if { $supply_level == 0 || [llength $pin_layers] == 0 } {
  utl::error FLW 941 "[$block getName] has no supply pins or no placed signal pins"
}
puts "Supply pins on routing level $supply_level, signal pins on $pin_layers"

# Block every routing layer below the supply pins over the whole block
# A placed block has few wires yet, so the obstruction covers each layer whatever it holds.
# The signal pin layers stay free for 0.3 um along the south and north edges, where the pins enter.
set clearance 0.3
set obstruction "  OBS\n"
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if { $level == 0 || $level >= $supply_level } continue
  set bottom 0
  set top $height
  if { [$layer getName] in $pin_layers } {
    set bottom $clearance
    set top [expr { $height - $clearance }]
  }
  append obstruction "    LAYER [$layer getName] ;\n"
  append obstruction [format "      RECT 0.000 %.3f %.3f %.3f ;\n" $bottom $width $top]
}
append obstruction "  END\n"

# Replace the obstruction that write_abstract_lef wrote
set file [open $::env(VIEW_LEF)]
set text [read $file]
close $file
set start [string first "\n  OBS\n" $text]
set end [string last "\nEND [$block getName]\n" $text]
if { $start < 0 || $end < $start } {
  utl::error FLW 940 "no obstruction found in $::env(VIEW_LEF)"
}
set text "[string range $text 0 $start]$obstruction[string range $text [expr { $end + 1 }] end]"
set file [open $::env(VIEW_LEF) w]
puts -nonewline $file $text
close $file
puts "Wrote $::env(VIEW_LEF)"
