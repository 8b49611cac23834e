# rsm_top isolated mode

# Isolation
# The slices are off and the power sequencer holds the clamps closed, so its iso_q register holds 1.
# Synthesis maps it to a flop with only QN, so the held value follows the output pin's name.
set isolation_pin [get_pins -of_objects [get_cells {u_power_sequencer.iso_q*}] -filter "direction == output"]
set isolation_value [expr {[get_property $isolation_pin lib_pin_name] eq "QN" ? 0 : 1}]
# Hold the clamp enable asserted for the whole mode.
set_case_analysis $isolation_value $isolation_pin

# Clocks, ports and crossings as in functional mode
source [file join [file dirname [info script]] func.sdc]
