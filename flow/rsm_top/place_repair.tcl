# Setup repair after global placement

# Read the flow's constraints as they stand
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair setup
# Hold waits for the clock tree. The flow drops SKIP_PIN_SWAP and SKIP_GATE_CLONING in the
# placement stage, so the options are given here. A pin swap on a clamp connects its other input
# to the held slice net, and repair then stops with ODB-0373. The clamps stay as placed.
repair_timing_helper -setup -skip_pin_swap -skip_gate_cloning
unset_dont_touch [get_cells -quiet *u_clamp*]
report_tns
report_wns

# Connect the new buffers to the supplies
source [file join [file dirname [info script]] reconnect.tcl]
