# bira_top, clocks for the top's timing views
# As for the tile's views, port delays, drivers and loads would be folded into every arc, so only
# the clocks and derates stand here. test_mode is left free, so the views carry the arcs of the
# functional and the scan clocks.

# Functional clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

# Scan clocks, group g rising at 1.25 g ns
create_clock -name scan_clk0 -period 5000 -waveform {0 2500} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 5000 -waveform {1250 3750} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 5000 -waveform {2500 5000} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 5000 -waveform {3750 6250} [get_ports scan_clk3]

# Clock relations
# The clock muxes of the top and the tiles pass either the functional clocks or the scan clocks.
set_clock_groups -physically_exclusive -group {clk apb_pclk} -group {scan_clk0 scan_clk1 scan_clk2 scan_clk3}
# The APB clock is asynchronous to clk; its crossings are synchronized.
set_clock_groups -asynchronous -group clk -group apb_pclk

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
