# Macro supply pin covers

# Cover each M4 supply pin of the SRAMs with one shape as tall as the grown via pads
# The kit's macros bring VDD and VSS on M4 pins 0.096 um tall, and the final stage grows the
# pads of their power vias to 0.120 um (M4.W.3). A grown pad alone steps out of its pin, which
# the rule deck rejects as a bend (M4.AUX.3). A cover 0.012 um taller on each side over the
# whole pin merges pin and pads into one rectangle. Covers go in before routing, so the router
# keeps its distance from them.
set cover_block [ord::get_db_block]
set cover_dbu [$cover_block getDbUnitsPerMicron]
set cover_pin_height [expr {round(0.096 * $cover_dbu)}]
set cover_growth [expr {round(0.012 * $cover_dbu)}]
set covers 0
foreach inst [$cover_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    utl::error FLW 978 "[$inst getName] is turned $orient"
  }
  set bbox [$inst getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set net [[$inst getITerm $mterm] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 975 "[$inst getName]/[$mterm getName] has no supply net"
    }
    set swires [$net getSWires]
    if {[llength $swires] == 0} {
      utl::error FLW 976 "supply net [$net getName] has no special wire"
    }
    set swire [lindex $swires 0]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "M4"} continue
        if {[$box yMax] - [$box yMin] != $cover_pin_height} continue
        set x0 [$box xMin]
        set x1 [$box xMax]
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        odb::dbSBox_create $swire $layer [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMin] + $y0 - $cover_growth}] \
          [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1 + $cover_growth}] STRIPE
        incr covers
      }
    }
  }
}
if {$covers == 0} {
  utl::error FLW 977 "no macro supply pin found to cover"
}
puts "Macro supply pins covered: $covers"
