# Timing repair on the routed level
# Setup and hold are repaired against the extracted wires. Only new, resized and moved cells are
# legalized, and only the nets on them are routed again. The step runs twice: in function, and then
# for hold alone in scan shift from the shift constraints, since the flow's other steps time the
# functional mode only and the routed tree moved the shift paths by up to 101 ps at the top.

source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(BIRA_REPAIR_MODE)
if {$mode eq "func"} {
  set from 5_3_fillcell.odb
  set to 5_4_route_repair.odb
  set sdc $::env(BIRA_FLOW_SDC)
} elseif {$mode eq "shift"} {
  set from 5_4_route_repair.odb
  set to 5_route.odb
  set sdc $::env(BIRA_SHIFT_SDC)
} else {
  error "unknown repair mode $mode"
}

source_env_var_if_exists PLATFORM_TCL
source [file join [file dirname [info script]] timing_view.tcl]
read_db $::env(RESULTS_DIR)/$from
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Parasitics of the routed wires, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_route_repair.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set report $::env(REPORTS_DIR)/5_route_repair.rpt
proc slack_summary {report mode label} {
  set out [open $report a]
  puts $out [format "%-5s %-6s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $mode $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  close $out
}
if {$mode eq "func"} {
  file delete $report
}
slack_summary $report $mode before

# Cells before the repair
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# The top's port registers, balanced after the tree on placement parasitics, came out up to
# 86.5 ps from their mean on the routed tree of the second route, so they are balanced again here
# (the new buffers' own nets count as unrouted until the repair is routed).
if {$mode eq "func" && [info exists ::env(BIRA_PORT_BALANCE)]} {
  source [file join [file dirname [info script]] port_balance.tcl]
  port_balance 20.0 route_balance {}
}

# The flow's cell exclusions, which read_db does not apply (see route_eco.tcl)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_dont_use [get_lib_cells *_ASAP7_75t_R]
if {$mode eq "func"} {
  repair_design -verbose
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 300 -skip_last_gasp -verbose
}
# The hold margin is BIRA_REPAIR_HOLD_MARGIN (5 ps unless set): the top sets more, since flat timing
# read hold into the tiles up to 14 ps worse than sign-off with the tiles' views did.
set hold_margin 5
if {[env_var_exists_and_non_empty BIRA_REPAIR_HOLD_MARGIN]} {
  set hold_margin $::env(BIRA_REPAIR_HOLD_MARGIN)
}
repair_timing -hold -hold_margin $hold_margin -verbose

# Unchanged cells stay where they are while the rest is legalized
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Cells that the repair added, resized or moved
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [dict get $placed $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
  }
}
puts "Cells added, resized or moved: $changed"
global_route -end_incremental

# Every signal net loses its wires and is routed again from the guides: those of the unchanged nets
# as global route left them, those of the changed nets from the incremental global route. Detailed
# routing of only the changed nets into the existing wiring reported 398,287 markers on the top's
# one-pass route (run record "Third route of both levels"). With no cell changed the wiring stays.
if {$changed} {
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "Rerouting $rerouted nets"

  set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty BIRA_REPAIR_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(BIRA_REPAIR_ROUTE_END_ITERATION)
  }
  if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$route_args
}

filler_placement $::env(FILL_CELLS)
global_connect

# The database is written before the extraction, which drops the router's patches: written after
# it, the fourth route's top lost its M2 minimum-area patches (16,955 Min_Area markers on M2 and
# 15,495 V1 enclosures in sign-off). The extraction above, before the repair, dropped them from
# this session's copy too, so with no cell changed the input database is kept as it was.
if {$changed} {
  orfs_write_db $::env(RESULTS_DIR)/$to
} else {
  file copy -force $::env(RESULTS_DIR)/$from $::env(RESULTS_DIR)/$to
}
if {$mode eq "func"} {
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
}

# Slack after the repair, from the wires as now routed
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
slack_summary $report $mode after
