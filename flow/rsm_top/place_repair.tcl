# Setup repair after global placement

# Read the flow's constraints as they stand
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair setup
# Hold waits for the clock tree, and the helper keeps the clamps' pins unswapped and uncloned.
repair_timing_helper -setup
report_tns
report_wns

# Connect the new buffers to the supplies
source [file join [file dirname [info script]] reconnect.tcl]
