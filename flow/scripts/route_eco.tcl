# ECO on the routed level
# Slew, setup and hold are repaired on extracted wires, and only the nets whose pins changed are
# routed again, into the wiring that the router left. The extraction runs in a session of its own
# (BIRA_ECO_STEP = extract), because extract_parasitics drops the router's patches from the
# session's database, and a database written after it lost 16,955 minimum-area patches on the
# top's fourth route. The repair session (BIRA_ECO_STEP = repair) reads that SPEF and keeps the
# patches. BIRA_ECO_MODE is func (the default) or shift, which repairs hold alone on the shift
# constraints, since the flow's other steps time the functional mode only. The routed database
# before each mode's ECO is kept as 5_4_route_pre_eco.odb (func) or 5_4_route_pre_eco_shift.odb.
# The ECO's router runs up to BIRA_ECO_ROUTE_END_ITERATION passes (else DETAILED_ROUTE_END_ITERATION).
# On a routed database its first three passes route only the nets that the ECO cleared, and the
# later ones rip up nets at markers; the tile's ECO ended at 1,196 markers when the four passes of
# the tile's DETAILED_ROUTE_END_ITERATION stopped it there. A third session (BIRA_ECO_STEP = route)
# routes on from the repaired database while markers remain. Its router again spends three passes
# routing nothing before it reaches the markers.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
set eco_scripts [file dirname [info script]]
source [file join $eco_scripts timing_view.tcl]

set step $::env(BIRA_ECO_STEP)
set mode func
if {[env_var_exists_and_non_empty BIRA_ECO_MODE]} {
  set mode $::env(BIRA_ECO_MODE)
}
if {$mode eq "func"} {
  set stem 5_4_route_pre_eco
  set sdc $::env(BIRA_FLOW_SDC)
} elseif {$mode eq "shift"} {
  set stem 5_4_route_pre_eco_shift
  set sdc $::env(BIRA_SHIFT_SDC)
} else {
  error "unknown ECO mode $mode"
}
set input $::env(RESULTS_DIR)/$stem.odb
set spef $::env(RESULTS_DIR)/$stem.spef
set drc_report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
set report $::env(REPORTS_DIR)/5_route_eco.rpt
proc eco_summary {report label} {
  set out [open $report a]
  puts $out [format "%-5s %-6s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance misses" \
    $::mode $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  close $out
}

# Violations of the ECO's classes in this session, written as the mode's status line, which the
# Makefile's ECO rounds read: setup and hold below zero, slew and capacitance misses, router markers,
# and in function the port registers further than BIRA_ECO_PORT_LATE ps from the mean arrival of all
# of clk's registers. changed counts the cells and nets that this mode's repair changed in the round.
proc eco_status {changed markers} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set open [expr {$setup < 0 || $hold < 0 || $slew > 0 || $capacitance > 0 || $markers > 0}]
  set port 0.0
  if {$::mode eq "func" && [env_var_exists_and_non_empty BIRA_ECO_PORT_LATE]} {
    source [file join $::eco_scripts port_balance.tcl]
    set mean [mean_arrival [clk_register_pins]]
    foreach pin [port_register_pins] {
      set offset [expr {abs([get_property $pin arrival_max_rise] - $mean)}]
      set port [expr {max($port, $offset)}]
    }
    if {$port > $::env(BIRA_ECO_PORT_LATE)} {
      set open 1
    }
  }
  set line [format "%s changed %d setup %.1f hold %.1f slew %d capacitance %d markers %d port %.1f" \
    [expr {$open ? "open" : "clean"}] $changed $setup $hold $slew $capacitance $markers $port]
  set out [open $::env(RESULTS_DIR)/5_route_eco_$::mode.status w]
  puts $out $line
  close $out
  puts "ECO status, $::mode: $line"
  return $open
}

# The router's markers as its report lists them
proc route_markers {file} {
  if {![file exists $file]} {
    error "the ECO's route left no marker report ($file)"
  }
  set in [open $file]
  set count [regexp -all -line {^violation type:} [read $in]]
  close $in
  return $count
}

# Detailed route into the existing wiring. The router can stop with DRT-1231 (a pin without an
# access point) on a net that the ECO did not touch, as it did on the tile's sixth route after
# twelve minutes of its second pass. Those nets lose their wires too, and the route runs again, at
# most three times.
proc eco_route {end_iteration} {
  set block [ord::get_db_block]
  set route_args [list -output_drc $::drc_report -verbose 1]
  if {$end_iteration ne ""} {
    lappend route_args -droute_end_iter $end_iteration
  }
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {[llength $pins] == 0 || $attempt == 2} {
      error $message
    }
    foreach {match pin} $pins {
      # The database keeps the escaped names (g_entry\[21\]) that the message prints.
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "DRT-1231 names $pin, which is not in the database"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "ECO: [$net getName] routed again for DRT-1231 at $pin"
    }
  }
}

# Fill, the database, and the extraction and timing of the result
proc eco_finish {label} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  # Written before the extraction below, which would drop the patches
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_route_eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_route_eco.spef
  }
  eco_summary $::report $label
  eco_status $::eco_changed [route_markers $::drc_report]
}

if {$step eq "route"} {
  set markers [route_markers $drc_report]
  if {$markers == 0} {
    puts "ECO: the repair's route left no markers"
    exit
  }
  if {![env_var_exists_and_non_empty BIRA_ECO_ROUTE_END_ITERATION]} {
    error "the repair's route left $markers markers and BIRA_ECO_ROUTE_END_ITERATION is not set"
  }
  puts "ECO: routing on from $markers markers"
  set status [open $::env(RESULTS_DIR)/5_route_eco_$mode.status]
  regexp {changed (\d+)} [read $status] match ::eco_changed
  close $status
  read_db $::env(RESULTS_DIR)/5_route.odb
  set ::clock_tree_built 1
  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  remove_fillers
  eco_route $::env(BIRA_ECO_ROUTE_END_ITERATION)
  set out [open $report a]
  puts $out "$mode  route  $markers markers before, [route_markers $drc_report] after"
  close $out
  eco_finish routed
  exit
}

if {$step eq "extract"} {
  file copy -force $::env(RESULTS_DIR)/5_route.odb $input
  read_db $input
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
} elseif {$step ne "repair"} {
  error "unknown ECO step $step"
}

read_db $input
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

if {$mode eq "func"} {
  file delete $report
}
eco_summary $report before

# A mode that is clean already changes nothing. The route step still routes on from the markers of
# the last route, this mode's ECO report or else the flow's own.
if {![file exists $drc_report]} {
  file copy -force $::env(REPORTS_DIR)/5_route_drc.rpt $drc_report
}
if {![eco_status 0 [route_markers $drc_report]]} {
  puts "ECO: $mode is clean, nothing to repair"
  exit
}
set markers_before [route_markers $drc_report]
if {$markers_before > 0} {
  puts "ECO: $markers_before markers before the repair"
}

# Cells and net pins before the repair
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

remove_fillers
global_route -start_incremental

# Port registers of a level that sets BIRA_PORT_BALANCE, balanced again on the extracted tree. The
# tile's sixth route came out 42.5 ps from the mean at SS on two of them (at most 41.65), where
# the balance after the tree had read +29.3 ps on placement parasitics.
if {$mode eq "func" && [info exists ::env(BIRA_PORT_BALANCE)]} {
  source [file join [file dirname [info script]] port_balance.tcl]
  port_balance 15.0 eco_balance {}
}
# Port registers later than the mean of all registers by more than BIRA_ECO_PORT_LATE ps move one
# clock buffer up (port_late in port_balance.tcl)
if {$mode eq "func" && [env_var_exists_and_non_empty BIRA_ECO_PORT_LATE]} {
  if {![info exists ::env(BIRA_PORT_BALANCE)]} {
    source [file join [file dirname [info script]] port_balance.tcl]
  }
  port_late $::env(BIRA_ECO_PORT_LATE) {}
}

# The flow's cell exclusions: read_db applies none of them, unlike the stock stage scripts. Without
# them the top's first ECO buffered a long wire of a clock gate enable with an HB1xp67 hold cell
# (108 ps at SS), and setup ended at -16.1 ps there.
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_dont_use [get_lib_cells *_ASAP7_75t_R]
if {$mode eq "func"} {
  repair_design_helper
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_iterations 300 -skip_last_gasp -verbose
}
# The hold margin is BIRA_REPAIR_HOLD_MARGIN (5 ps unless set): the top sets more, since flat timing
# read hold into the tiles up to 14 ps worse than sign-off with the tiles' views did.
set hold_margin 5
if {[env_var_exists_and_non_empty BIRA_REPAIR_HOLD_MARGIN]} {
  set hold_margin $::env(BIRA_REPAIR_HOLD_MARGIN)
}
repair_timing -hold -hold_margin $hold_margin -verbose

# Hold repair can give up on a few endpoints (RSZ-0064): on the top's fifth route it left res_ready
# into the output stage at -1.8 ps. Each endpoint still under 2 ps of hold slack gets a buffer
# ahead of its own pin, where its setup slack leaves room for one (a BUFx2 costs about 18 ps at
# SS and gives 9 ps of hold at FF).
set patched 0
for {set round 0} {$round < 4} {incr round} {
  set pins {}
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin slack_min] < 2 && [get_property $pin slack_max] > 30} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    break
  }
  foreach pin $pins {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins [list $pin] \
      -buffer_name eco_hold_$patched -net_name eco_hold_net_$patched
    incr patched
  }
  sta::delays_invalid
}
puts "ECO: $patched hold buffers ahead of single endpoints"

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
global_route -end_incremental

# Nets of added, resized or moved cells, and nets whose pins changed, lose their wires
set changed_nets [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [dict get $placed $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed_nets $name $net
  }
}
set rerouted 0
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO: $changed cells added, resized or moved, $rerouted nets routed again"
set eco_changed [expr {$changed + $rerouted}]

if {$eco_changed} {
  file delete $drc_report
  set end_iteration ""
  if {[env_var_exists_and_non_empty BIRA_ECO_ROUTE_END_ITERATION]} {
    set end_iteration $::env(BIRA_ECO_ROUTE_END_ITERATION)
  } elseif {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    set end_iteration $::env(DETAILED_ROUTE_END_ITERATION)
  }
  eco_route $end_iteration
} elseif {$markers_before == 0} {
  # Nothing was routed: an empty marker report, as the router writes for a clean route
  close [open $drc_report w]
}
eco_finish after
