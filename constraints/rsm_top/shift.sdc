# rsm_top scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Test inputs
# Shift runs with the test mode input at 1, which releases the clamps and resets and opens every clock gate.
set_case_analysis 1 [get_ports scan_mode]
# The scan enable is held at 1 on the scan flops, so that every flop is timed through its scan input.
# It is held at their SE pins, not at the port, because OpenSTA passes no clock through a clock
# gate whose test enable is a constant 1, which would leave the slices and every gated flop unclocked.
# A netlist from before scan insertion has no scan flops, and scan_en is then left free.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
if { [llength $scan_flops] } {
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
}

# Port loads and drivers
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" {trv* m_axi_* apb_* pwr_* rst_n presetn scan_in* scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the register files by 10% because their Liberty view is typical only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival pclk]

# Traversal ports on clk
# They keep their functional budgets, which the 10 ns shift clock easily covers.
set traversal_in [get_ports -filter "direction == input" trv*]
set traversal_out [get_ports -filter "direction == output" trv*]
set_input_delay {*}$core_clock -max 450 $traversal_in
set_input_delay {*}$core_clock -min 0 $traversal_in
set_output_delay {*}$core_clock -max 450 $traversal_out
set_output_delay {*}$core_clock -min 0 $traversal_out

# AXI master on clk
set axi_in [get_ports -filter "direction == input" m_axi_*]
set axi_out [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core_clock -max 610 $axi_in
set_input_delay {*}$core_clock -min 0 $axi_in
set_output_delay {*}$core_clock -max 610 $axi_out
set_output_delay {*}$core_clock -min 0 $axi_out

# APB and power handshake on pclk
set register_in [get_ports -filter "direction == input" {apb_* pwr_*}]
set register_out [get_ports -filter "direction == output" {apb_* pwr_*}]
set_input_delay {*}$register_clock -max 5000 $register_in
set_input_delay {*}$register_clock -min 0 $register_in
set_output_delay {*}$register_clock -max 5000 $register_out
set_output_delay {*}$register_clock -min 0 $register_out

# Scan ports
# Chains 0 to 17 shift on clk and chain 18 on pclk. Each port gets a quarter of the 10 ns shift period.
foreach port [get_ports {scan_in* scan_out*}] {
  set clock [expr {[string match {*\[18\]} [get_full_name $port]] ? "register" : "core"}]
  lappend ${clock}_scan_[get_property $port direction] $port
}
set_input_delay {*}$core_clock -max 2500 $core_scan_input
set_input_delay {*}$core_clock -min 0 $core_scan_input
set_output_delay {*}$core_clock -max 2500 $core_scan_output
set_output_delay {*}$core_clock -min 0 $core_scan_output
set_input_delay {*}$register_clock -max 2500 $register_scan_input
set_input_delay {*}$register_clock -min 0 $register_scan_input
set_output_delay {*}$register_clock -max 2500 $register_scan_output
set_output_delay {*}$register_clock -min 0 $register_scan_output

# Scan enable
# The tester holds it through the shift. It reaches the scan flops, the slices and the clock
# gates' test enables, and takes a quarter of the shift period from clk, as the scan inputs do.
set_input_delay {*}$core_clock -max 2500 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# Resets
# In shift the resets pass their synchronizers and act as ordinary inputs driven by the tester.
# They take 250 ps, so that presetn also meets the one clk period crossing bound where it enters a clk synchronizer.
set_input_delay {*}$core_clock -max 250 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$register_clock -max 250 [get_ports presetn]
set_input_delay {*}$register_clock -min 0 [get_ports presetn]

# Clock crossings
# No chain crosses between clk and pclk. The functional crossings keep their one clk period bound
# here too, and their hold checks are dropped.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# pwr_off_req goes straight from its pin into a clk synchronizer, so its bound is its 5 ns budget plus one clk period.
set_max_delay 6111 -ignore_clock_latency -from [get_ports pwr_off_req]
# The test-mode bypass takes rst_n around the clk reset synchronizer, so in shift it reaches the pclk
# synchronizer of the clk reset through the whole clk reset tree. It is one bit into a two-flop
# synchronizer and is held through the shift, so it gets a quarter of the shift period, as the scan ports do.
set_max_delay 2500 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks pclk]
# scan_en also reaches the pclk clock gates and chain 18. It is held through the shift, so its
# bound there is half the shift period rather than the functional crossing bound above.
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk]
