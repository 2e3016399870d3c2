# bira_tile, clocks for the tile's timing views
# Port delays, drivers and loads would be folded into every arc of a view, so only the clocks and
# derates stand here. test_mode is left free, so the views carry the arcs of both clocks.

create_clock -name clk -period 833 [get_ports clk]
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
# Both clocks reach every register through the tile's clock mux, one at a time.
set_clock_groups -physically_exclusive -group clk -group scan_clk

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
