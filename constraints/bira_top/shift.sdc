# bira_top, scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
# One scan clock a group of two tiles, group g rising at 1.25 g ns. The top's own logic is group 0.
create_clock -name scan_clk0 -period 5000 -waveform {0 2500} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 5000 -waveform {1250 3750} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 5000 -waveform {2500 5000} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 5000 -waveform {3750 6250} [get_ports scan_clk3]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Test mode selects the scan clocks in every clock mux of the top and the tiles.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is 1 for the whole of this mode.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are stopped in the test modes.
set_case_analysis 0 [get_ports {clk apb_pclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Scan data, each tile's chains on its group's clock, the top's chains 16 and 17 on group 0
for {set tile 0} {$tile < 8} {incr tile} {
  set group [expr {$tile % 4}]
  set outside [at_mean_arrival scan_clk$group]
  set bits [list "scan_in\[[expr {2 * $tile}]\]" "scan_in\[[expr {2 * $tile + 1}]\]"]
  set_input_delay {*}$outside -max 2000 [get_ports $bits]
  set_input_delay {*}$outside -min 0 [get_ports $bits]
  set bits [list "scan_out\[[expr {2 * $tile}]\]" "scan_out\[[expr {2 * $tile + 1}]\]"]
  set_output_delay {*}$outside -max 2000 [get_ports $bits]
  set_output_delay {*}$outside -min 0 [get_ports $bits]
}
set top [at_mean_arrival scan_clk0]
set_input_delay {*}$top -max 2000 [get_ports {scan_in[16] scan_in[17]}]
set_input_delay {*}$top -min 0 [get_ports {scan_in[16] scan_in[17]}]
set_output_delay {*}$top -max 2000 [get_ports {scan_out[16] scan_out[17]}]
set_output_delay {*}$top -min 0 [get_ports {scan_out[16] scan_out[17]}]

# Fail lanes, result stream and the core reset, on the top's group
set group0_inputs [get_ports {rst_n fail_valid[*] fail_data[*] res_ready}]
set group0_outputs [get_ports {fail_ready[*] res_valid res_data[*] res_lane[*]}]
set_input_delay {*}$top -max 2000 $group0_inputs
set_input_delay {*}$top -min 0 $group0_inputs
set_output_delay {*}$top -max 2000 $group0_outputs
set_output_delay {*}$top -min 0 $group0_outputs

# APB, clocked by scan_clk0 through its clock mux
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$top -max 4500 $apb_inputs
set_input_delay {*}$top -min 0 $apb_inputs
set_output_delay {*}$top -max 4500 $apb_outputs
set_output_delay {*}$top -min 0 $apb_outputs
