# Scan shift mode

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays get a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Test mode: scan_mode is high, which bypasses the reset synchronizer so rst_n drives the unit resets directly.
set_case_analysis 1 [get_ports scan_mode]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan enable, left free so that the timer passes clock edges through the clock gates and checks every shift path
set_input_delay {*}$outside -max 3000 [get_ports scan_enable]
set_input_delay {*}$outside -min 0 [get_ports scan_enable]

# Scan chains
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Reset, synchronous to the tester in this mode
set_input_delay {*}$outside -max 3000 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Input stream
set_input_delay {*}$outside -max 3000 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$outside -max 3000 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Output stream
set_input_delay {*}$outside -max 3000 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max 3000 [get_ports {out_valid out_data[*] out_bytes[*] out_last}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_data[*] out_bytes[*] out_last}]
