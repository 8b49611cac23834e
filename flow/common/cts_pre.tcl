# Before the clock tree

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, and the tree is routed on M5 with 19.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# registers that drive and read them, so their clock pins join the register tree once it is built.
set ::detached_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^fake(ram|regfile)} [$master getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![regexp {^(clk|wclk|rclk)$} [[$iterm getMTerm] getName]] } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    lappend ::detached_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $::detached_clocks]"
