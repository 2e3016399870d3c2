# bira_top, functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Functional mode holds test mode and scan enable low, so every register runs on clk or apb_pclk.
set_case_analysis 0 [get_ports test_mode]
# Same mode pins, scan enable half.
set_case_analysis 0 [get_ports scan_en]
# The scan clocks are stopped in functional mode.
set_case_analysis 0 [get_ports {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Fail lanes and the core reset
# The scan ports carry the lane budget as well; their paths are false in this mode (end of file).
set core [at_mean_arrival clk]
set lane_inputs [get_ports {fail_valid[*] fail_data[*] scan_in[*]}]
set lane_outputs [get_ports {fail_ready[*] scan_out[*]}]
set_input_delay {*}$core -max 333 $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs
set_output_delay {*}$core -max 333 $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs

# Result stream
set_input_delay {*}$core -max 417 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 417 [get_ports {res_valid res_data[*] res_lane[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*] res_lane[*]}]

# APB
set apb [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Crossings
# rst_n is asynchronous and enters only the core reset synchronizer, so it is bounded to one clk period.
# Its delay counts from the port. Timed from the registers' mean arrival like the lanes, it would
# carry the whole clock tree's latency into the bound.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
# Its synchronizer takes it at any phase, so there is no hold relation.
set_false_path -hold -from [get_ports rst_n]
# Counter copies and the handshake toggles cross to APB through synchronizers; the copy is bounded to one clk period.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# After a core reset the core clears its acknowledge toggle one cycle before it raises its ready
# flag (specification, "Core reset alone"), and both cross under the bound above. The toggle is
# bounded to 400 ps, so more than 400 ps lie between their arrivals at the synchronizers, less the
# skew of the two launching flops, and one metastable resolution can't take both at one edge.
# The bound is set once the synchronizer is a scan flop. The floorplan's scan swap makes every flop
# anew, and the bound on a flop made before it was written back without its endpoint, as a bound on
# every path of clk. The stages from the clock tree on and sign-off read these constraints again.
set ack_sync [get_cells -quiet -filter "ref_name =~ SDFH*" u_apb_regs/u_ack_sync/stage1*]
if {[llength $ack_sync] == 1} {
  set_max_delay 400 -ignore_clock_latency -from [get_clocks clk] -to [get_pins [get_full_name $ack_sync]/D]
}
# Requests and the APB reset cross to the core through synchronizers. The counter's address and clear
# are written with the request toggle and taken by the core in the cycle after the toggle has left
# its two synchronizer flip-flops, at least two clk periods after they were launched; a toggle's own
# delay only postpones that. Every path from apb_pclk to clk is therefore bounded to two periods.
set_max_delay 1666 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# The two clocks are asynchronous, so no crossing has a hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# Same crossing, the other way.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# Scan ports in function
# Scan enable is held at 0, so no scan flip-flop takes its scan input: sign-off's equivalence check,
# which compares the layout with the RTL (which has no scan path) at scan_en = 0, shows that no
# register or functional output depends on scan_in. scan_out carries chain data that only the
# tester reads in shift. The paths are timed in shift and capture, where the hold delay that shift
# needs on the tiles' scan inputs (flow/scripts/shift_hold.tcl) would break a functional budget.
set_false_path -from [get_ports scan_in*]
# Same ports, the outputs.
set_false_path -to [get_ports scan_out*]
