# After the clock tree

# Feed the slice clock gates from their own trunk
source [file join [file dirname [info script]] slice_clocks.tcl]

# Hang the register files on the tree and repair timing
source [file join [file dirname [info script]] .. common cts_post.tcl]

# Connect the tree's buffers and the repair cells to their supplies
source [file join [file dirname [info script]] reconnect.tcl]
