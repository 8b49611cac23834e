# After the clock tree

# Feed the slice clock gates from their own trunk
source [file join [file dirname [info script]] slice_clocks.tcl]

# Release the clamps to the legalizer
# Repair may upsize a clamp in place, and a fixed clamp then overlaps its neighbour (DPL-0033).
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_clamp* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Clamps released to the legalizer: $released"

# Hang the register files on the tree and repair timing
source [file join [file dirname [info script]] .. common cts_post.tcl]

# Bring the port registers near their mean arrival
# The scan chains' ends count as port registers, and the chains are reordered in the step above,
# so this comes after it and timing is repaired again.
source [file join [file dirname [info script]] port_clocks.tcl]
repair_timing_helper
detailed_placement

# Connect the tree's buffers and the repair cells to their supplies
source [file join [file dirname [info script]] reconnect.tcl]
