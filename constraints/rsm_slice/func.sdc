# rsm_slice functional mode

# Clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test inputs
# Scan is idle in functional mode, so the test mode input is held at 0.
set_case_analysis 0 [get_ports scan_mode]
# The scan enable is held at 0 for the same reason, which times the flops through their D inputs.
set_case_analysis 0 [get_ports scan_en]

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

# Traversal ports
# The top gives the pipeline 450 ps, and its port buffer in the VDD_RT band with the wire across
# the band is given 50 ps more. The minimum is the top's own, with nothing taken for the buffer.
set traversal_in [get_ports -filter "direction == input" trv_*]
set traversal_out [get_ports -filter "direction == output" trv_*]
set_input_delay {*}$outside -max 500 $traversal_in
set_input_delay {*}$outside -min 0 $traversal_in
set_output_delay {*}$outside -max 500 $traversal_out
set_output_delay {*}$outside -min 0 $traversal_out

# Engine ports
# Both ends are registers across a 5 um channel, so the 1081 ps left after setup uncertainty is
# split evenly and each level takes 540 ps. The channel, clamp and setup on the top side need
# about 70 ps of that at SS. Inputs are held for 20 ps, about half the top's clock to output at FF.
set engine_in [get_ports -filter "direction == input" {cfg_* spill_* fill_* rst_n}]
set engine_out [get_ports -filter "direction == output" {spill_* fill_* evt_* idle}]
set_input_delay {*}$outside -max 540 $engine_in
set_input_delay {*}$outside -min 20 $engine_in
set_output_delay {*}$outside -max 540 $engine_out
set_output_delay {*}$outside -min 0 $engine_out

# Scan ports
# The chains leave through the top like the engine signals, so they take the same budget.
set_input_delay {*}$outside -max 540 [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay {*}$outside -min 20 [get_ports {scan_in[*] scan_en scan_mode}]
set_output_delay {*}$outside -max 540 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
