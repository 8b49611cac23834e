# Macro power vias

# Grow the M4 pads of the macro power vias
# The kit's macros bring their supplies on M4 pins 0.096 um tall, and pdngen sizes each via's M4
# pad to the pin. The rule deck rejects an M4 shape that is an even multiple of the minimum
# width tall (M4.W.3), so the pads grow to 0.120 um, five times the minimum.
# Layers are compared by name, since the routed block may belong to a database of its own.
set dbu [$routed_block getDbUnitsPerMicron]
set pin_height [expr {round(0.096 * $dbu)}]
set growth [expr {round(0.012 * $dbu)}]
set grown 0
foreach via [$routed_block getVias] {
  set pad ""
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq "M4"} {
      set pad $box
    }
  }
  if {$pad eq "" || [$pad yMax] - [$pad yMin] != $pin_height} {
    continue
  }
  if {![$via hasParams]} {
    utl::error FLW 970 "via [$via getName] has an M4 pad as tall as a macro pin and no parameters to grow it by"
  }
  set params [$via getViaParams]
  if {[[$params getBottomLayer] getName] ne "M4"} {
    utl::error FLW 971 "via [$via getName] has its M4 pad on top"
  }
  $params setYBottomEnclosure [expr {[$params getYBottomEnclosure] + $growth}]
  $via setViaParams $params
  incr grown
}
puts "Macro power vias with their M4 pads grown: $grown"
