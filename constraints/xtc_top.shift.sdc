# xtc_top, scan shift mode

source /opt/signoff/sdc.tcl

# Both clock ports carry the scan clock, rising edges aligned
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name axi_clk -period 40.0 [get_ports axi_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk axi_clk}]

# Shift mode holds scan and test mode high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads at every port
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Tone input, west edge. Every budget in shift keeps its share of the period.
set core [at_mean_arrival clk]
set_input_delay {*}$core -min 0.0 [get_ports tone_in_*]
set_input_delay {*}$core -max 18.0 [get_ports tone_in_*]

# Demapper interface, east edge
set_output_delay {*}$core -min 0.0 [get_ports tone_out_*]
set_output_delay {*}$core -max 26.0 [get_ports tone_out_*]
set_input_delay {*}$core -min 0.0 [get_ports err_in_*]
set_input_delay {*}$core -max 26.0 [get_ports err_in_*]

# AXI4-Lite, north edge
set axi [at_mean_arrival axi_clk]
set axi_inputs [get_ports -filter "direction == input" s_axil_*]
set axi_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_input_delay {*}$axi -max 20.0 $axi_inputs
set_output_delay {*}$axi -min 0.0 $axi_outputs
set_output_delay {*}$axi -max 20.0 $axi_outputs

# Test ports at half the period of their chains' clock. Chains 0 to 19 hold
# clk flops and chain 20 the axi_clk flops.
set core_scan_inputs {scan_en test_mode}
set core_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_input_delay {*}$core -max 20.0 $core_scan_inputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_output_delay {*}$core -max 20.0 $core_scan_outputs
set_input_delay {*}$axi -min 0.0 [get_ports {scan_in[20]}]
set_input_delay {*}$axi -max 20.0 [get_ports {scan_in[20]}]
set_output_delay {*}$axi -min 0.0 [get_ports {scan_out[20]}]
set_output_delay {*}$axi -max 20.0 [get_ports {scan_out[20]}]

# Resets assert asynchronously and are released through synchronizers, which
# test mode bypasses. Bound the wire to one scan period, and drop the hold
# check, which a reset that may change at any time cannot meet.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
