# xtc_part, scan shift mode

source /opt/signoff/sdc.tcl

# Scan clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads at every port
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets, half the scan period on each side of the boundary
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 $inputs
set_input_delay {*}$outside -max 20.0 $inputs
set_output_delay {*}$outside -min 0.0 [all_outputs]
set_output_delay {*}$outside -max 20.0 [all_outputs]
