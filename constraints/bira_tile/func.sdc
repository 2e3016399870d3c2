# bira_tile, functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Functional mode holds test mode and scan enable low, so every register runs on clk.
set_case_analysis 0 [get_ports test_mode]
# Same mode pins, scan enable half.
set_case_analysis 0 [get_ports scan_en]
# The scan clock is stopped in functional mode.
set_case_analysis 0 [get_ports scan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# Every data port is registered at the tile edge, and the spine register at the top drives
# each input over at most about 120 um of wire, so 40% of the period is left outside.
set data_inputs [get_ports {rst_n fail_valid fail_data[*] res_ready scan_in[*]}]
set data_outputs [get_ports {fail_ready res_valid res_data[*] scan_out[*]}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 333 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 333 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
