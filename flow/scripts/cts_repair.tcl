# Timing repair on the built tree
# The port budgets count from the mean clock arrival at the registers, so the constraints are read
# again now that the tree exists, and the repair that the stock step skips runs here. The tree
# itself is RVT; repair keeps to LVT and SLVT.

set ::clock_tree_built 1
read_sdc $::env(BIRA_FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

if {![info exists ::clock_slew_done]} {
  source [file join [file dirname [info script]] clock_slew.tcl]
}

# Free registers and gated branches of a level that sets BIRA_TREE_BALANCE, balanced against the
# mean of all of clk's registers ahead of the port registers, which then see the mean that stays
# (free_balance and gate_balance in port_balance.tcl)
if {[info exists ::env(BIRA_TREE_BALANCE)]} {
  source [file join [file dirname [info script]] port_balance.tcl]
  free_balance 15.0 20.0 {estimate_parasitics -placement}
  gate_balance 15.0 20.0 tree_balance {estimate_parasitics -placement}
}

# Port registers of a level that sets BIRA_PORT_BALANCE, unless its own balance ran already (the top
# balances in tile_balance.tcl). They are balanced against the mean of all of clk's registers, as
# sign-off counts them. Balanced about their own mean, the tile's port registers sat 28 ps after
# that mean and needed ECO rounds on the routed database to pass by 0.15 ps.
if {[info exists ::env(BIRA_PORT_BALANCE)] && ![info exists ::port_balance_done]} {
  source [file join [file dirname [info script]] port_balance.tcl]
  port_balance 15.0 port_balance {estimate_parasitics -placement} all
}

# Slack on the tree before repair
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded \
  > $::env(REPORTS_DIR)/4_cts_tree_setup.rpt
report_tns > $::env(REPORTS_DIR)/4_cts_tree_tns.rpt
report_wns >> $::env(REPORTS_DIR)/4_cts_tree_tns.rpt

set_dont_use [get_lib_cells *_ASAP7_75t_R]

# At a level with tiles the tree stays as built and balanced during the repair (top_tree_cells in
# port_balance.tcl).
source [file join [file dirname [info script]] port_balance.tcl]
set tree [top_tree_cells]
foreach db_inst $tree {
  $db_inst setDoNotTouch 1
}
puts "Clock tree cells kept out of the repair: [llength $tree]"

# Setup repair is bounded to the worst paths. On the tile it held about -30 ps from its 100th
# pass to its 1,000th (40 minutes), and its later phases made the worst path worse again, so what
# is left goes to the repair on the routed database.
repair_timing_helper -setup -repair_tns 0 -max_iterations 200 -skip_last_gasp
# The top's clock runs about 840 ps deep to its registers, so the 5% derate alone opens some 80 ps
# of hold at every port register and tile boundary: the stock cap of 20% more buffers ran out there
# (RSZ-0060 at 3,611). BIRA_HOLD_BUFFER_PERCENT raises it for a level.
if {[info exists ::env(BIRA_HOLD_BUFFER_PERCENT)]} {
  repair_timing_helper -hold -max_buffer_percent $::env(BIRA_HOLD_BUFFER_PERCENT)
} else {
  repair_timing_helper -hold
}
foreach db_inst $tree {
  $db_inst setDoNotTouch 0
}

detailed_placement
check_placement -verbose
global_connect
