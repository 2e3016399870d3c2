# Placement checks for one constraint file: names, endpoints and supply
# Run through the flow's 'run' target with BIRA_CHECK_SDC set. Any failure exits non-zero.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# Libraries
source [file join [file dirname [info script]] timing_view.tcl]
set stage [expr {[info exists ::env(BIRA_CHECK_DB)] ? $::env(BIRA_CHECK_DB) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb

set failures {}
set sdc $::env(BIRA_CHECK_SDC)
puts "Checking [file tail $sdc] on $stage.odb"

# Constraints
# OpenSTA only warns about a name that matches nothing, so its messages are read back here.
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $line]} {
    lappend failures "constraint: [string trim $line]"
  }
}

# Endpoints, clocks and loops
# A check whose clock this mode stops by case analysis (a tile's scan_clk in functional mode, its
# clk in the test modes) is idle, not unconstrained. A pin is let off when its clock pin is
# stopped, or when it has stopped checks and the others time a path to it.
proc stopped {pin} {
  expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}
proc idle {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { return 0 }
  if {[stopped $pin]} { return 1 }
  set stopped_checks 0
  set running_checks 0
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ne "setup"} continue
    if {[stopped [$edge from_pin]]} { incr stopped_checks } else { incr running_checks }
  }
  $edges finish
  if {!$stopped_checks} { return 0 }
  if {!$running_checks} { return 1 }
  set slack [get_property $pin slack_max]
  expr {$slack ne "" && abs($slack) < 1e20}
}

# A pin whose every start point is an input port under the file's own set_false_path -from (the
# scan inputs in function) is unconstrained by that written exception, not by an omission.
set false_from {}
set file [open $sdc]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_false_path\s+-from\s+\[get_ports\s+\{?([^\]\}]+)\}?\]\s*$} $line -> patterns]} {
    lappend false_from {*}$patterns
  }
}
close $file
proc excepted {name} {
  if {![llength $::false_from]} { return 0 }
  set starts [get_fanin -to [get_pins $name] -startpoints_only -flat]
  if {![llength $starts]} { return 0 }
  foreach start $starts {
    if {![$start is_top_level_port]} { return 0 }
    set port [get_full_name $start]
    if {![llength [lmap pattern $::false_from { expr {[string match $pattern $port] ? 1 : [continue]} }]]} {
      return 0
    }
  }
  return 1
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose
set messages [utl::teeStringEnd]
set kind {}
set counts {}
set findings {}
foreach line [split $messages \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count kind]} {
    dict set counts $kind $count
    dict set findings $kind {}
  } elseif {[regexp {^(Warning|Error)|\[(WARNING|ERROR) STA-} $line]} {
    lappend failures "check_setup: [string trim $line]"
  } elseif {$kind ne {} && [regexp {^\s+(\S.*)$} $line -> item]} {
    dict lappend findings $kind $item
  }
}
dict for {kind count} $counts {
  set items [dict get $findings $kind]
  if {[regexp {unconstrained endpoint|unclocked register} $kind] && [llength $items] == $count} {
    set items [lmap item $items { expr {[idle $item] || [excepted $item] ? [continue] : $item} }]
    set count [llength $items]
  }
  if {$count} {
    lappend failures "check_setup: $count $kind, first [lindex $items 0]"
  }
}

# Supply
# Global placement leaves its new buffers unconnected and off the rows, so at that stage the
# flow's connection rules are applied first, and the grid's own connectivity waits for the legal
# placement (3_place.odb), where it is checked in full.
set block [ord::get_db_block]
set legal [expr {$stage ne "3_3_place_gp"}]
if {!$legal} {
  global_connect
  puts "NOTE grid connectivity (check_power_grid) is not checked on $stage.odb"
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr floating
      if {$floating <= 10} { lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on the grid" }
    }
  }
}
if {$floating > 10} {
  lappend failures "supply: [expr {$floating - 10}] more supply pins off the grid"
}
foreach net [$block getNets] {
  if {!$legal || [$net getSigType] ni {POWER GROUND}} continue
  utl::teeStringBegin
  set error [catch {check_power_grid -net [$net getName]} message]
  set messages [utl::teeStringEnd]
  if {$error} { lappend failures "supply: [$net getName]: $message" }
  foreach line [split $messages \n] {
    if {[regexp {\[(WARNING|ERROR) PSM-[0-9]+\]} $line]} { lappend failures "supply: [string trim $line]" }
  }
}

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $failure" }
  error "[llength $failures] placement check failures with [file tail $sdc]"
}
puts "PASS placement checks with [file tail $sdc]"
