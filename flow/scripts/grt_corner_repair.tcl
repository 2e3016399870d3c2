# Repair on the global routes at one corner alone (CORNERS holds one corner)
# Sign-off times each corner in a session of its own, and the constraints count the port budgets
# from the register nearest that corner's mean clock arrival (at_mean_arrival). With both corners
# loaded, the repair of grt_balance.tcl counts them from the pin nearest both means at once: on the
# top's global routes it saw hold +14.9 ps where FF alone read -2.6 ps (run record "The top routed
# at its fixed outline"). This session reads the global routes with its one corner, reads the
# constraints again, repairs hold (fast) or setup (slow) with the level's margins, routes the
# changed nets and writes the database, its constraints and the guides again.
# With BIRA_GRT_REPAIR_MODE = shift the session reads the shift constraints instead and repairs
# hold alone, at either corner. Shift hold was last repaired after the tree, and the routed top of
# the third clean run then missed it by 0.8 ps at 179 endpoints: their 209 hold buffers sent 409
# nets through an ECO route that re-read every guide and stopped twice on DRT-1231 (run record
# "Closure from a clean checkout: the counters' group and the legalizer").
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source [file join [file dirname [info script]] timing_view.tcl]
source [file join [file dirname [info script]] port_balance.tcl]
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] grt_layers.tcl]
set ::clock_tree_built 1
set mode func
if {[env_var_exists_and_non_empty BIRA_GRT_REPAIR_MODE]} {
  set mode $::env(BIRA_GRT_REPAIR_MODE)
}
if {$mode eq "func"} {
  read_sdc $::env(BIRA_FLOW_SDC)
} elseif {$mode eq "shift"} {
  read_sdc $::env(BIRA_SHIFT_SDC)
} else {
  error "unknown repair mode $mode"
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set corner [lindex $::env(CORNERS) 0]
proc corner_summary {label} {
  puts [format "Global route repair at %s alone, %s, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    $::corner $::mode $label [sta::time_sta_ui [sta::worst_slack_cmd max]] \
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
if {$mode eq "shift"} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

  # Tile scan inputs
  # Their wires from the scan ports run up the spine and read 15.6 ps less hold once routed
  # (u_tile6/scan_in[1], +14.8 to -0.8 ps at FF in the third clean run), so each of them keeps
  # BIRA_GRT_TILE_SCAN_HOLD_MARGIN here, with a buffer ahead of its own pin. A margin of 30 ps for
  # every endpoint took 3,697 hold buffers, since the top's own chains sit at the 15 ps asked.
  set scan_pins [get_pins -quiet u_tile*/scan_in*]
  if {[llength $scan_pins] == 0} {
    error "no tile scan input found"
  }
  set patched 0
  for {set round 0} {$round < 3} {incr round} {
    set pins {}
    foreach pin $scan_pins {
      if {[get_property $pin slack_min] < $::env(BIRA_GRT_TILE_SCAN_HOLD_MARGIN)} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      break
    }
    foreach pin $pins {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins [list $pin] \
        -buffer_name scan_hold_${corner}_$patched -net_name scan_hold_net_${corner}_$patched
      incr patched
    }
    sta::delays_invalid
  }
  set worst [lindex $scan_pins 0]
  foreach pin $scan_pins {
    if {[get_property $pin slack_min] < [get_property $worst slack_min]} {
      set worst $pin
    }
  }
  puts [format "Global route repair at %s alone, shift: %d buffers ahead of tile scan inputs, worst %s at %.1f ps" \
    $corner $patched [get_full_name $worst] [get_property $worst slack_min]]
} elseif {$corner eq "fast"} {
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
