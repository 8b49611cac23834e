# rsm_top power grid clean-up

source [file join [file dirname [info script]] supplies.tcl]

# Check the supplies
check_supplies
