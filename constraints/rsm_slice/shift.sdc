# rsm_slice scan shift mode

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test inputs
# Shift runs with the test mode asserted throughout, so it is held at 1.
set_case_analysis 1 [get_ports scan_mode]
# The scan enable is held at 1 on the scan flops, which times every flop through its scan input.
# It is held at their SE pins, not at the port, because OpenSTA passes no clock through a clock
# gate whose test enable is a constant 1, which would leave every gated flop unclocked.
# A netlist from before scan insertion has no scan flops, and scan_en is then left free.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
if { [llength $scan_flops] } {
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
}

# Port loads and drivers
# Every output sees a clamp or a port buffer input and a few microns of wire (about 3 fF).
set_load 3 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" {trv_* cfg_* spill_* fill_* rst_n scan_*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM by 10% because its Liberty view is typical only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Functional and scan ports
# Only the chains move in shift, so every port takes half of the 10 ns cycle.
# The minimum figures are those of functional mode.
set traversal_in [get_ports -filter "direction == input" trv_*]
set traversal_out [get_ports -filter "direction == output" trv_*]
set engine_in [get_ports -filter "direction == input" {cfg_* spill_* fill_* rst_n}]
set engine_out [get_ports -filter "direction == output" {spill_* fill_* evt_* idle}]
set_input_delay {*}$outside -max 5000 $traversal_in
set_input_delay {*}$outside -min 0 $traversal_in
set_output_delay {*}$outside -max 5000 $traversal_out
set_output_delay {*}$outside -min 0 $traversal_out
set_input_delay {*}$outside -max 5000 $engine_in
set_input_delay {*}$outside -min 20 $engine_in
set_output_delay {*}$outside -max 5000 $engine_out
set_output_delay {*}$outside -min 0 $engine_out
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay {*}$outside -min 20 [get_ports {scan_in[*] scan_en scan_mode}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
