# Clock tree balance and timing repair on the global routes (POST_GLOBAL_ROUTE_TCL of the tile)
# The tree step balances and repairs on placement wires. On the tile's clean rebuild its gated
# branches came out early on the global routes all the same: the engine's pack gate, balanced at the
# tree, stood 55 ps before the mean arrival of all of clk's registers and captured the worst setup
# paths (-13.3 ps at global route, -19.6 ps without the tree step's balance). Here the free
# registers and gated branches are balanced again on the global routes (free_balance and
# gate_balance in port_balance.tcl), and setup and hold are repaired on the same parasitics, setup
# with 20 ps to spare for detailed routing, which read the worst path 30 ps below its global route
# before (run record "Closure from a clean checkout: the tile"). The stock step wrote the guides
# before this hook, so they are written again.
source [file join [file dirname [info script]] port_balance.tcl]

proc grt_summary {label} {
  puts [format "Global route balance, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Each round of a balance legalizes its buffers and routes every net again: clock nets whose pins
# connect_pin moved are not routed incrementally.
set grt_update {
  detailed_placement
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
}
estimate_parasitics -global_routing
grt_summary before
free_balance 15.0 20.0 $grt_update
gate_balance 15.0 20.0 grt_balance $grt_update {estimate_parasitics -placement}
grt_summary balanced
set_dont_use [get_lib_cells *_ASAP7_75t_R]
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_iterations 300 -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
grt_summary repaired
check_placement -verbose
write_guides $::env(RESULTS_DIR)/route.guide
