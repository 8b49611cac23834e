# rsm_top supplies after repair

source [file join [file dirname [info script]] supplies.tcl]

# Connect the buffers that placement and repair added
reconnect_supplies
