# Clock tree balance and timing repair on the global routes (POST_GLOBAL_ROUTE_TCL of both levels)
# The tree step balances and repairs on placement wires, and the stock global route step repairs
# nothing here (SKIP_INCREMENTAL_REPAIR, since its repair over every failing endpoint did not
# converge on the tile). On placement wires the tile's worst path read +62.3 ps and -38.0 ps on
# its routed wires (run record "Closure from a clean checkout: the tile"), and the top's output stage
# missed res_data by 38.8 ps on its global routes after a clean tree step.
# At a level that sets BIRA_TREE_BALANCE the free registers and gated branches are balanced again on
# the global routes (free_balance and gate_balance in port_balance.tcl): the tile's engine pack gate,
# balanced at the tree, stood 55 ps before the mean arrival of all of clk's registers there. Setup is
# then repaired with BIRA_GRT_SETUP_MARGIN ps to spare for detailed routing and hold with the level's
# HOLD_SLACK_MARGIN, on the same parasitics, with a level's clock tree kept as built
# (top_tree_cells). The stock step wrote the guides before this hook, so they are written again.
source [file join [file dirname [info script]] port_balance.tcl]

proc grt_summary {label} {
  puts [format "Global route balance, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

estimate_parasitics -global_routing
# The constraints are read again on the global routes, so that the port budgets count from the
# register nearest the mean clock arrival there, as sign-off's at_mean_arrival finds it. The tree
# step's database carries the pin that it chose on placement wires: on the top's global routes the
# repair against that pin reached +14.0 ps, where the constraints read again gave -2.9 ps.
set ::clock_tree_built 1
read_sdc $::env(BIRA_FLOW_SDC)
set_propagated_clock [all_clocks]
grt_summary before

if {[info exists ::env(BIRA_TREE_BALANCE)]} {
  # Each round of a balance legalizes its buffers and routes every net again: clock nets whose pins
  # connect_pin moved are not routed incrementally.
  set grt_update {
    detailed_placement
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
  }
  free_balance 15.0 20.0 $grt_update
  gate_balance 15.0 20.0 grt_balance $grt_update {estimate_parasitics -placement}
  grt_summary balanced
}

# Port registers later than the mean of all of clk's registers by more than BIRA_GRT_PORT_LATE ps
# move one clock buffer up (port_late in port_balance.tcl). On the top's global routes of the third
# clean run they lay -0.7 to +36.0 ps from that mean at SS, and detailed routing moved the latest to
# +47.9 ps. One that stays late after its move is left to the ECO on the routed wires.
if {[info exists ::env(BIRA_GRT_PORT_LATE)]} {
  set grt_update {
    detailed_placement
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
  }
  # An error may come before the update, so the routes are made again after it.
  if {[catch {port_late $::env(BIRA_GRT_PORT_LATE) $grt_update} message]} {
    puts "Port late: $message"
    eval $grt_update
  }
  grt_summary "ports moved"
}

set_dont_use [get_lib_cells *_ASAP7_75t_R]
set tree [top_tree_cells]
foreach db_inst $tree {
  $db_inst setDoNotTouch 1
}
# Slew and capacitance with BIRA_GRT_SLEW_MARGIN percent to spare: the placement repair's 10% left
# 4 nets (18 pin misses) over the slew limit on the tile's routed wires in the second clean run.
if {[info exists ::env(BIRA_GRT_SLEW_MARGIN)]} {
  repair_design -slew_margin $::env(BIRA_GRT_SLEW_MARGIN) -cap_margin $::env(BIRA_GRT_SLEW_MARGIN)
}
repair_timing -setup -setup_margin $::env(BIRA_GRT_SETUP_MARGIN) -repair_tns 100 -max_iterations 300 \
  -skip_last_gasp
if {[info exists ::env(BIRA_HOLD_BUFFER_PERCENT)]} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(BIRA_HOLD_BUFFER_PERCENT)
} else {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}
foreach db_inst $tree {
  $db_inst setDoNotTouch 0
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
grt_summary repaired
check_placement -verbose
write_guides $::env(RESULTS_DIR)/route.guide
