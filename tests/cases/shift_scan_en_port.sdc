# Shift constraints with the scan enable held at the port

# Read the slice's shift mode, then hold scan_en at the port as well
# OpenSTA then passes no clock through the clock gates, whose test enable is scan_en, so every
# flop behind them is left unconstrained and the placed design check must fail.
source [file join [file dirname [info script]] .. .. constraints rsm_slice shift.sdc]
set_case_analysis 1 [get_ports scan_en]
