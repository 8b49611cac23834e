# rsm_top flow constraints

# Functional mode
source $::env(TOP_CONSTRAINTS)/func.sdc

# Scan enable and test mode
# The flow leaves the scan enable free, so that placement and repair also see the shift paths
# into the scan inputs and give them hold buffers. Sign-off holds it in each mode. The test mode
# input is left free as well, although it only selects the resets and the isolation enable in
# shift and is static in every mode. Held at 0, it got no port buffer and no repair, and on the
# first routed top its single net to the four slices and 30 gates reached 931 ps of slew.
unset_case_analysis [get_ports {scan_en scan_mode}]

# Shift runs at 10 ns, and the flow times the scan enable at the functional period, so its
# tree across the strip is bounded by half the shift period here instead. The test mode input
# changes only between modes and takes the same bound.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports {scan_en scan_mode}]
set_max_delay 5000 -from [get_ports {scan_en scan_mode}]

# Test mode paths to outputs
# With the test mode input free, the reset bypass opens combinational paths from scan_mode,
# presetn and rst_n to apb_pready (-4.0 ns against the reset bound in a trial). Sign-off never
# times them in func or iso, where scan_mode is 0, and times them at 10 ns in shift.
set_false_path -from [get_ports {scan_mode presetn rst_n}] -to [all_outputs]

# The same bypass takes rst_n and presetn to every register's reset, which the reset bound of one
# clk period would then time across the strip (-430 ps in a trial). Outside shift the ports reach
# only their synchronizers, and shift.sdc bounds the bypass.
set reset_syncs {}
foreach cell [get_cells {u_clk_reset_sync.* u_pclk_reset_sync.*}] {
  dict set reset_syncs [get_full_name $cell] 1
}
set bypassed {}
foreach register [all_registers] {
  if {![dict exists $reset_syncs [get_full_name $register]]} {
    lappend bypassed $register
  }
}
set_false_path -from [get_ports {rst_n presetn}] -to $bypassed

# Scan inputs into the slices
# Sign-off's iso mode measures inputs from a mean clock arrival up to 40 ps earlier than func,
# because the slices' link registers are gated off there, and the routed top missed hold at
# u_slice0/scan_in[1] by 53 ps in iso. The flow holds the clk scan inputs 50 ps longer.
set core_scan_inputs {}
for {set bit 0} {$bit < 18} {incr bit} {
  lappend core_scan_inputs [get_ports "scan_in\[$bit\]"]
}
set_input_delay {*}[at_mean_arrival clk] -min -50 $core_scan_inputs

# Isolated mode's reference for input hold and output setup
# With the clamps closed, the link registers' clocks stop and the mean arrival that the port
# budgets count from moves 25 to 40 ps earlier (sign-off's iso mode; -52.9 ps of hold on the
# first routed top). The flow times one mode, so each clk port also takes the iso reference on the
# side that it makes harder: the minimum input delay and the maximum output delay.
set isolation_pin [get_pins -of_objects [get_cells {u_power_sequencer.iso_q*}] -filter "direction == output"]
set isolation_value [expr {[get_property $isolation_pin lib_pin_name] eq "QN" ? 0 : 1}]
set_case_analysis $isolation_value $isolation_pin
set isolated_clock [at_mean_arrival clk]
unset_case_analysis $isolation_pin
set_input_delay {*}$isolated_clock -min 0 -add_delay [get_ports -filter "direction == input" {trv* m_axi_*}]
set_output_delay {*}$isolated_clock -max 450 -add_delay [get_ports -filter "direction == output" trv*]
set_output_delay {*}$isolated_clock -max 610 -add_delay [get_ports -filter "direction == output" m_axi_*]
