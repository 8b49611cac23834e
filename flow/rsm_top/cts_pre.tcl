# Before the top's clock tree

source [file join [file dirname [info script]] .. common cts_pre.tcl]

# Take the slice clock gates off the tree
# Each gate is fed from a trunk of its own after the tree is built. With the gates on the tree,
# the builder read the slices' insertion delay and delayed the top's registers by thousands of
# buffers, and without insertion delay it left the gated registers 160 ps behind the others.
set slice_gates 0
foreach slice [[ord::get_db_block] getInsts] {
  if { [[$slice getMaster] getName] != "rsm_slice" } {
    continue
  }
  foreach iterm [[[$slice findITerm clk] getNet] getITerms] {
    if { [$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      [[$iterm getInst] findITerm CLK] disconnect
      incr slice_gates
    }
  }
}
puts "Slice clock gates taken off the tree: $slice_gates"
