# After global placement

# Stitch the scan chains
source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# Connect the buffers that placement added
source [file join [file dirname [info script]] reconnect.tcl]
