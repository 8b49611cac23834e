# rsm_top flow constraints

# Functional mode
source $::env(TOP_CONSTRAINTS)/func.sdc

# Test inputs
# The flow leaves the scan enable and test mode free, so that placement and repair also see the
# shift paths into the scan inputs and give them hold buffers. Sign-off holds them in each mode.
unset_case_analysis [get_ports {scan_en scan_mode}]
# Shift runs at 10 ns, and the flow times the scan enable at the functional period, so the
# enable's whole cycle is left for its buffer tree here.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports {scan_en scan_mode}]
