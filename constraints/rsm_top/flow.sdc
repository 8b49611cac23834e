# rsm_top flow constraints

# Functional mode
source $::env(TOP_CONSTRAINTS)/func.sdc

# Scan enable
# The flow leaves the scan enable free, so that placement and repair also see the shift paths
# into the scan inputs and give them hold buffers. Sign-off holds it in each mode. The test mode
# input stays at 0 here, because it only selects the resets and the isolation enable in shift,
# and is static in every mode.
unset_case_analysis [get_ports scan_en]

# Shift runs at 10 ns, and the flow times the scan enable at the functional period, so its
# tree across the strip is bounded by half the shift period here instead.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
set_max_delay 5000 -from [get_ports scan_en]

# Scan inputs into the slices
# Sign-off's iso mode measures inputs from a mean clock arrival up to 40 ps earlier than func,
# because the slices' link registers are gated off there, and the routed top missed hold at
# u_slice0/scan_in[1] by 53 ps in iso. The flow holds the clk scan inputs 50 ps longer.
set_input_delay {*}[at_mean_arrival clk] -min -50 [get_ports -regexp {scan_in\[([0-9]|1[0-7])\]}]
