# Bad input for scripts/views_readback.sh: the top's func constraints and one delay on a port
# that the top does not have. The read-back must fail on the warning it draws.
source [file join $::env(READBACK_VIEWS) rsm_top func.sdc]
set_input_delay 0 -clock clk [get_ports no_such_port]
