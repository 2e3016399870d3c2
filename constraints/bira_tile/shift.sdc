# bira_tile, scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
# The tile sees its scan group's clock on scan_clk.
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Test mode selects scan_clk in the clock mux for every register of the tile.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is 1 for the whole of this mode.
set_case_analysis 1 [get_ports scan_en]
# The functional clock is stopped in the test modes.
set_case_analysis 0 [get_ports clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# The same 2 ns as at the top's test ports, for the scan data and the functional ports alike.
set data_inputs [get_ports {rst_n fail_valid fail_data[*] res_ready scan_in[*]}]
set data_outputs [get_ports {fail_ready res_valid res_data[*] scan_out[*]}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 2000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 2000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
