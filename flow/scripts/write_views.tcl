# Hand-off views of a routed level and their checks, one step a session (BIRA_VIEWS_STEP)

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set step $::env(BIRA_VIEWS_STEP)
# The Liberty check reads the level's own views alone. The other steps read the kit's Liberty as
# sign-off does, with the clock gates' held-open condition dropped (timing_view.tcl): read as the kit
# gives it, a gate held open by scan_en passes no rising edge, the shift mode's gated registers went
# unclocked, and the shift SDC's port reference pin came from the free registers alone (hold -15.8 ps
# at SS from apb_paddr[11] on the previous top, where sign-off read +17.44 ps).
if {$step ne "check_liberty"} {
  source [file join [file dirname [info script]] timing_view.tcl]
}
set design $::env(DESIGN_NAME)
set views $::env(BIRA_VIEWS_DIR)
set spef $views/$design.spef

proc fail {message} {
  puts "VIEWS FAIL $::design $::step: $message"
  exit 1
}

proc pass {message} {
  puts "VIEWS PASS $::design $::step: $message"
}

proc signal_pins {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { lappend names [$mterm getName] }
  }
  return [lsort $names]
}

proc left_out {names others} {
  set found {}
  foreach name $names {
    if {$name ni $others} { lappend found $name }
  }
  return $found
}

proc read_netlist {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef [env_var_or_empty ADDITIONAL_LEFS] {
    read_lef $lef
  }
  read_verilog $::views/$::design.v
  link_design $::design
}

# Worst setup and hold slack at each corner, one line a corner
proc slack_lines {} {
  set lines {}
  foreach corner $::env(CORNERS) {
    lappend lines [format "%s setup %.2f hold %.2f" $corner \
      [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
  }
  return $lines
}

# Writing steps, on the routed database

if {$step in {extract liberty sdc}} {
  read_db $::env(BIRA_VIEWS_ODB)
}

# Netlist, abstract and parasitics
# The extraction drops the router's patches from the session's database, so the LEF is written
# ahead of it and the database is never saved.
if {$step eq "extract"} {
  write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
  if {$::env(BIRA_VIEWS_LEF)} {
    # The abstract's covers are the bounding box of the level's shapes, which stops short of the
    # die where an edge has no pins. Two boxes at the die's corners on every metal layer, made in
    # this session and not saved, stretch each cover over the whole outline. The pad layer stays
    # free for the bumps.
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set corners [odb::dbSWire_create [$block findNet VSS] ROUTED]
    foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
      set layer [[ord::get_db_tech] findLayer $name]
      odb::dbSBox_create $corners $layer [$die xMin] [$die yMin] \
        [expr {[$die xMin] + 10}] [expr {[$die yMin] + 10}] STRIPE
      odb::dbSBox_create $corners $layer [expr {[$die xMax] - 10}] [expr {[$die yMax] - 10}] \
        [$die xMax] [$die yMax] STRIPE
    }
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}

if {$step in {liberty sdc}} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set ::clock_tree_built 1
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Liberty of the one corner in CORNERS
# With several corners loaded, write_timing_model gives every view the slow clock-to-output, and it
# counts the clock port's driving cell into every arc, so the SDC holds the clocks alone.
if {$step eq "liberty"} {
  read_sdc $::env(BIRA_VIEWS_SDC)
  set_propagated_clock [all_clocks]
  set corner [lindex $::env(CORNERS) 0]
  write_timing_model -scene $corner -library_name ${design}_$corner $views/${design}_$corner.lib
  exit
}

# Constraints of one mode
# The committed SDC places the port budgets at the registers' mean clock arrival, found in the
# session by at_mean_arrival of the sign-off installation's sdc.tcl. write_sdc turns that into a
# reference pin of this netlist, so the written file needs neither sdc.tcl nor the database. The worst slacks
# go beside it for the check, which reads the written file on the netlist and the SPEF.
if {$step eq "sdc"} {
  set mode $::env(BIRA_VIEWS_MODE)
  read_sdc $::env(BIRA_VIEWS_SDC)
  set_propagated_clock [all_clocks]
  set sdc $views/${design}_$mode.sdc
  write_sdc -no_timestamp $sdc.body
  set out [open $sdc w]
  puts $out "# $design, $mode mode, written by flow/scripts/write_views.tcl from\
    constraints/$design/$mode.sdc on the routed database"
  set in [open $sdc.body]
  puts -nonewline $out [read $in]
  close $in
  close $out
  file delete $sdc.body
  set out [open $views/${design}_$mode.slack w]
  puts $out [join [slack_lines] \n]
  close $out
  exit
}

# Checks, on the views and the kit alone

# LEF against the netlist
# The abstract is read back with the kit's technology LEF, and its signal pins must be the
# netlist's ports, name for name. The netlist must link and hold no physical-only cell.
if {$step eq "check_lef"} {
  read_netlist
  read_lef $views/$design.lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    fail "$views/$design.lef has no macro $design"
  }
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { lappend ports [$bterm getName] }
  }
  set ports [lsort $ports]
  set pins [signal_pins $master]
  if {$pins ne $ports} {
    fail "LEF pins differ from the netlist's ports (not in the LEF: [left_out $ports $pins],\
      not in the netlist: [left_out $pins $ports])"
  }
  set physical 0
  set macros 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} { incr physical }
    if {[[$inst getMaster] isBlock]} { incr macros }
  }
  if {$physical} {
    fail "the netlist holds $physical fill, tap or decap cells"
  }
  if {$macros != $::env(BIRA_VIEWS_MACROS)} {
    fail "the netlist holds $macros macros, $::env(BIRA_VIEWS_MACROS) expected"
  }
  set size [format "%.3f x %.3f um" [ord::dbu_to_microns [$master getWidth]] \
    [ord::dbu_to_microns [$master getHeight]]]
  pass "LEF $size, [llength $pins] signal pins equal the netlist's [llength $ports] ports;\
    [llength [[ord::get_db_block] getInsts]] instances, $macros macros, no physical-only cell"
  exit
}

# Liberty views
# Each view is read by the timer. Its pins must be the LEF's, the supply pins included, which
# write_timing_model lists as inputs without arcs. Its arcs must be the same at the three corners,
# and its clock insertion must fall from slow to typical to fast, which a view written with
# several corners loaded would not show.
if {$step eq "check_liberty"} {
  read_lef $::env(TECH_LEF)
  read_lef $views/$design.lef
  set pins [lsort [lmap mterm [[[ord::get_db] findMaster $design] getMTerms] { $mterm getName }]]
  set counts {}
  set insertion {}
  foreach corner {slow typical fast} {
    read_liberty $views/${design}_$corner.lib
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {$cell eq ""} {
      fail "${design}_$corner.lib has no cell $design"
    }
    set names {}
    foreach pin [get_lib_pins -of_objects $cell] {
      if {![$pin is_bus]} { lappend names [$pin name] }
    }
    if {[lsort $names] ne $pins} {
      fail "the pins of ${design}_$corner.lib differ from the LEF's"
    }
    set roles {}
    foreach arc [join [get_timing_edges -of_objects $cell]] {
      dict incr roles [$arc role]
    }
    set total [tcl::mathop::+ {*}[dict values $roles]]
    if {!$total} {
      fail "${design}_$corner.lib has no timing arcs"
    }
    dict set counts $corner [lsort -stride 2 $roles]
    set in [open $views/${design}_$corner.lib]
    set text [read $in]
    close $in
    set start [string first {pin("clk")} $text]
    if {$start < 0 || ![regexp -start $start \
      {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
      fail "no clock insertion of clk found in ${design}_$corner.lib"
    }
    dict set insertion $corner $value
    puts [format "%-8s %4d arcs, clk insertion %.1f ps: %s" $corner $total $value [dict get $counts $corner]]
  }
  if {[dict get $counts slow] ne [dict get $counts typical] || [dict get $counts slow] ne [dict get $counts fast]} {
    fail "the three corners' arcs differ"
  }
  if {!([dict get $insertion slow] > [dict get $insertion typical] && [dict get $insertion typical] > [dict get $insertion fast])} {
    fail "clk insertion does not fall from slow to fast ($insertion)"
  }
  pass "three corners, [llength $pins] pins, $total arcs each, clk insertion $insertion ps"
  exit
}

# SPEF and the constraints of one mode
# The netlist is timed with the SPEF at each corner and the written SDC. Every driver must be
# annotated, and the worst slacks must equal those of the committed SDC on the database.
if {$step eq "check_timing"} {
  set mode $::env(BIRA_VIEWS_MODE)
  read_netlist
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  # Drivers without a load, such as the tree's dummy loads and spare tie cells, have no wire to
  # annotate.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
    $annotation -> unannotated listed partial]} {
    fail "report_parasitic_annotation gave no counts: $annotation"
  }
  set names [regexp -all -inline {\S+} $listed]
  if {[llength $names] != $unannotated} {
    fail "$unannotated unannotated drivers, [llength $names] listed"
  }
  set loaded {}
  foreach name $names {
    set bterm [[ord::get_db_block] findBTerm $name]
    set pin [get_pins -quiet $name]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
      set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    } elseif {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      set terminals [expr {$net eq "" ? 1 : [llength [get_pins -quiet -of_objects $net]]
        + [llength [get_ports -quiet -of_objects $net]]}]
    } else {
      fail "unannotated driver $name not found in the netlist"
    }
    if {$terminals > 1} {
      lappend loaded $name
    }
  }
  if {[llength $loaded] || $partial} {
    fail "[llength $loaded] drivers with loads unannotated ([lrange $loaded 0 9]) and $partial partially, by $spef"
  }
  read_sdc $views/${design}_$mode.sdc
  set in [open $views/${design}_$mode.slack]
  set expected [split [string trim [read $in]] \n]
  close $in
  set measured [slack_lines]
  foreach want $expected got $measured {
    if {[llength $want] != 5 || [llength $got] != 5} {
      fail "unreadable slack line '$want' against '$got'"
    }
    foreach index {2 4} {
      if {abs([lindex $want $index] - [lindex $got $index]) > 0.05} {
        fail "$mode: '$got' with the written SDC, '$want' with the committed one"
      }
    }
  }
  pass "$mode: SPEF annotates every driver with a load ($unannotated without one);\
    slacks as with the committed SDC ([join $measured {, }] ps)"
  exit
}

error "unknown views step $step"
