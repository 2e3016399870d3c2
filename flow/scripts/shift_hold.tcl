# Hold repair in scan shift, after the clock tree
# The flow's steps time the functional mode alone. In shift the tiles' scan inputs come straight
# from the top's ports, timed from the group's mean arrival at the tile pins while the tiles' own
# trees add their insertion inside, and they missed hold by up to 240 ps at SS in the first sign-off
# run of the top. This step reads the level's shift constraints in a session of its own and repairs
# hold at both corners; it adds delay on shift paths only where they miss, and writes the clock
# tree stage's database again.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source [file join [file dirname [info script]] timing_view.tcl]
read_db $::env(RESULTS_DIR)/4_cts.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(BIRA_SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Cells before this step: only cells added here move when they are legalized
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [[$inst getMaster] getName]
}

# Mean clock arrival over the pins that the clock reaches (pins without an arrival are left out)
proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "no clock arrival at any of [llength $pins] pins"
  }
  return [expr {$total / $count}]
}

# The APB registers against the other registers of scan_clk0 (top level only)
# In shift scan_clk0 clocks the core and the APB registers through their two muxes, and the APB
# ports are timed from the group's mean arrival (4.5 ns of the 5 ns period). The APB tree is short,
# so its registers took the APB inputs about 200 ps before the core registers and missed setup by
# 98 ps in the first sign-off run of the top. A chain at the root of the APB tree brings the APB
# registers to the others' mean arrival, measured here in shift. In function the APB clock is
# asynchronous to clk and its budgets count from its own registers, which the chain moves together.
# A chain only delays, so an APB register later than the limit below is an error of the tree
# itself. Sign-off holds the port registers within 250 ps of the mean (5% of the period), and the
# routed tree has read up to 30 ps off these placement estimates.
set apb_mux [get_pins -quiet u_test_ctrl/u_apb_clock_mux/u_select/Y]
if {[llength $apb_mux]} {
  set apb_pins {}
  set core_pins {}
  foreach pin [get_pins -of_objects [all_registers -clock scan_clk0 -edge_triggered] -filter "is_clock == 1"] {
    set name [get_full_name $pin]
    if {[string match u_tile* $name]} {
      continue
    } elseif {[string match u_apb_regs/* $name] || [string match u_test_ctrl/u_apb_reset_sync/* $name]} {
      lappend apb_pins $pin
    } else {
      lappend core_pins $pin
    }
  }
  set added 0
  while {[mean_arrival $core_pins] - [mean_arrival $apb_pins] > 25.0 && $added < 30} {
    set root [get_nets -of_objects $apb_mux]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $root -buffer_name apb_balance_$added \
      -net_name apb_balance_net_$added
    incr added
    estimate_parasitics -placement
    sta::delays_invalid
  }

  set mean [mean_arrival [concat $apb_pins $core_pins]]
  set latest [lindex $apb_pins 0]
  foreach pin $apb_pins {
    if {[get_property $pin arrival_max_rise] > [get_property $latest arrival_max_rise]} {
      set latest $pin
    }
  }
  set offset [expr {[get_property $latest arrival_max_rise] - $mean}]
  puts [format "APB balance in shift: %d APB registers at %.1f ps, %d others at %.1f ps, %d buffers" \
    [llength $apb_pins] [mean_arrival $apb_pins] [llength $core_pins] [mean_arrival $core_pins] $added]
  puts [format "APB balance in shift: latest %s at %+.1f ps from the mean of %.1f ps" \
    [get_full_name $latest] $offset $mean]
  if {$offset > 200.0} {
    error [format "APB register %s trails scan_clk0's mean by %.1f ps (at most 200)" \
      [get_full_name $latest] $offset]
  }
}

set report $::env(REPORTS_DIR)/4_shift_hold.rpt
set out [open $report w]
puts $out [format "before: shift hold WNS %.1f ps, setup WNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
close $out

set_dont_use [get_lib_cells *_ASAP7_75t_R]
repair_timing -hold -hold_margin 15 -verbose

# Only the new cells move while they are legalized
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [[$inst getMaster] getName]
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
global_connect
estimate_parasitics -placement

set out [open $report a]
puts $out [format "after:  shift hold WNS %.1f ps, setup WNS %.1f ps, %d cells added" \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [expr {[llength [$block getInsts]] - [dict size $placed]}]]
close $out
puts [exec cat $report]
if {[sta::worst_slack_cmd min] < 0} {
  puts "WARNING: shift hold is still negative after repair"
}
write_db $::env(RESULTS_DIR)/4_cts.odb
