# Macro power vias

# Grow the M4 pads of the macro power vias
# The kit's macros bring their supplies on M4 pins 0.096 um tall, and pdngen sizes each via's M4
# pad to the pin. The rule deck rejects an M4 shape that is an even multiple of the minimum
# width tall (M4.W.3), so the pads grow to 0.120 um, five times the minimum.
# Layers are compared by name, since the routed block may belong to a database of its own.
set dbu [$routed_block getDbUnitsPerMicron]
set pin_height [expr {round(0.096 * $dbu)}]
set growth [expr {round(0.012 * $dbu)}]
# A special via keeps the outline it was made with, and its place is read back from that outline
# and the via's own extent. A pad that grows would therefore move the via up by the growth: the
# first whole runs of the top found every grown pad, cut and all, 12 nm above the pin and its
# cover, a bend of 12 nm at each end of the pad (M4.AUX.3). Each special via of a grown via is
# therefore made again at its own place once the via has grown.
set grown_vias {}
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
  if {[[[$via getViaParams] getBottomLayer] getName] ne "M4"} {
    utl::error FLW 971 "via [$via getName] has its M4 pad on top"
  }
  lappend grown_vias $via
}
set placed {}
foreach net [$routed_block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [lsearch -exact $grown_vias [$box getBlockVia]] >= 0} {
        lappend placed [list $box $swire [$box getBlockVia] {*}[$box getViaXY] [$box getWireShapeType]]
      }
    }
  }
}
foreach via $grown_vias {
  set params [$via getViaParams]
  $params setYBottomEnclosure [expr {[$params getYBottomEnclosure] + $growth}]
  $via setViaParams $params
}
foreach item $placed {
  lassign $item box swire via x y type
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire $via $x $y $type
}
puts "Macro power vias with their M4 pads grown: [llength $grown_vias], placed again: [llength $placed]"
