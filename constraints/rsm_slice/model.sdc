# rsm_slice timing model

# Clock
# No port has a driving cell here, because write_timing_model would add the driver's delay to
# the model's arcs, and the top drives every slice pin through cells of its own.
create_clock -name clk -period 1111 [get_ports clk]

# Test inputs
# The model is written for functional mode, with scan idle.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Port loads
set_load 3 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM by 10% because its Liberty view is typical only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
