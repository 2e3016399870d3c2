# bira_top, constraints of the implementation flow

source $::env(BIRA_FUNC_SDC)

# APB at the test modes' budget
# In shift and capture the APB registers run on scan_clk0 (5 ns), so their 4.5 ns port delays
# leave 0.5 ns inside the block, against 5.5 ns on apb_pclk. The flow repairs on the functional
# constraints alone, so it is given the shorter budget here. Sign-off times each mode on its own.
set_input_delay {*}$apb -max 9500 $apb_inputs
set_output_delay {*}$apb -max 9500 $apb_outputs
