# Repair on the global routes at one corner alone (CORNERS holds one corner)
# Sign-off times each corner in a session of its own, and the constraints count the port budgets
# from the register nearest that corner's mean clock arrival (at_mean_arrival). With both corners
# loaded, the repair of grt_balance.tcl counts them from the pin nearest both means at once: on the
# top's global routes it saw hold +14.9 ps where FF alone read -2.6 ps (run record "The top routed
# at its fixed outline"). This session reads the global routes with its one corner, reads the
# constraints again, repairs hold (fast) or setup (slow) with the level's margins, routes the
# changed nets and writes the database, its constraints and the guides again.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source [file join [file dirname [info script]] timing_view.tcl]
source [file join [file dirname [info script]] port_balance.tcl]
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] grt_layers.tcl]
set ::clock_tree_built 1
read_sdc $::env(BIRA_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set corner [lindex $::env(CORNERS) 0]
proc corner_summary {label} {
  puts [format "Global route repair at %s alone, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    $::corner $label [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
corner_summary before
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_dont_use [get_lib_cells *_ASAP7_75t_R]
set tree [top_tree_cells]
foreach db_inst $tree {
  $db_inst setDoNotTouch 1
}
if {$corner eq "fast"} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
} else {
  repair_timing -setup -setup_margin $::env(BIRA_GRT_SETUP_MARGIN) -repair_tns 100 -max_iterations 300 -skip_last_gasp
}
foreach db_inst $tree {
  $db_inst setDoNotTouch 0
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
corner_summary repaired
check_placement -verbose
write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
