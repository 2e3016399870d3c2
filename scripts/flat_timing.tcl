# Flat timing of bira_top with its eight tiles, one mode and corner a session
# Run by scripts/flat_timing.sh, which sets the FLAT_* variables. Exits 1 on negative slack and
# 2 on any input it cannot use; the last line of the report is the RESULT line in either case.

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set ideal [expr {$::env(FLAT_IDEAL_CLOCKS) eq "1"}]
set no_spef [expr {$::env(FLAT_NO_SPEF) eq "1"}]
set path_count $::env(FLAT_PATHS)

proc note {text} {
  set file [open $::report a]
  puts $file $text
  close $file
}

proc give_up {text} {
  note "ERROR: $text"
  note "RESULT $::mode $::corner ERROR"
  puts stderr "flat timing $::mode $::corner: $text"
  exit 2
}

proc need_file {path} {
  if {$path eq "" || ![file readable $path] || [file size $path] == 0} {
    give_up "missing or empty file '$path'"
  }
}

close [open $report w]
note "Flat timing of bira_top, mode $mode, corner $corner"
if {$ideal} {
  note "DEVELOPMENT RUN: ideal clocks, for netlists without a clock tree. Not a sign-off result."
}
if {$no_spef} {
  note "DEVELOPMENT RUN: no parasitics. Not a sign-off result."
}
note ""

# Libraries and netlists
foreach lib $::env(FLAT_LIBS) {
  need_file $lib
}
foreach name {FLAT_TILE_NETLIST FLAT_TOP_NETLIST FLAT_SDC} {
  need_file $::env($name)
}
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
  if {[catch {read_liberty $lib} message]} { give_up "cannot read $lib: $message" }
}
if {[catch {
  read_verilog $::env(FLAT_TILE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
} message]} {
  give_up "cannot read the netlists: $message"
}
if {[catch {link_design bira_top} message] || !$message} {
  give_up "bira_top does not link: $message"
}
note "tile netlist   $::env(FLAT_TILE_NETLIST)"
note "top netlist    $::env(FLAT_TOP_NETLIST)"
note "constraints    $::env(FLAT_SDC)"

# Linked cells
# A tile whose netlist is missing stays a leaf without a Liberty cell, so it shows up here too.
# Each leaf is filed under the top-level instance that holds it, since local names may contain
# slashes that get_cells patterns do not match.
set leaf_cells 0
set unlinked {}
set top [sta::top_instance]
set cells_of [dict create]
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} continue
  incr leaf_cells
  if {[[$inst cell] liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
  }
  set owner $inst
  while {[set parent [$owner parent]] ne $top} {
    set owner $parent
  }
  dict lappend cells_of [expr {$owner eq $inst ? "top" : [get_full_name $owner]}] $inst
}
if {[llength $unlinked]} {
  give_up "[llength $unlinked] cells without a Liberty cell or netlist, first [join [lrange $unlinked 0 9] {, }]"
}
set tiles [lsort -dictionary [lmap tile [get_cells -filter "ref_name == bira_tile"] {get_full_name $tile}]]
if {[llength $tiles] != $::env(FLAT_TILES)} {
  give_up "found [llength $tiles] bira_tile instances ($tiles), expected $::env(FLAT_TILES)"
}
note "cells          $leaf_cells leaf cells, tiles [join $tiles { }]"

# Parasitics
# Every tile copy gets the tile's own SPEF under its instance path.
if {$no_spef} {
  note "parasitics     none (development run)"
} else {
  need_file $::env(FLAT_TOP_SPEF)
  need_file $::env(FLAT_TILE_SPEF)
  if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message] || !$message} {
    give_up "cannot read $::env(FLAT_TOP_SPEF): $message"
  }
  foreach tile $tiles {
    if {[catch {read_spef -path $tile $::env(FLAT_TILE_SPEF)} message] || !$message} {
      give_up "cannot read $::env(FLAT_TILE_SPEF) on $tile: $message"
    }
  }
  note "parasitics     top $::env(FLAT_TOP_SPEF)"
  note "               tiles $::env(FLAT_TILE_SPEF)"

  # Drivers whose net has no load (unused inputs, spare tie cells) need no parasitics.
  set listing [file rootname $report].annotation
  report_parasitic_annotation -report_unannotated > $listing
  set missing {}
  set file [open $listing]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      lappend missing $name
      continue
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { incr loads }
    }
    $connected finish
    if {$loads} { lappend missing $name }
  }
  close $file
  if {[llength $missing]} {
    give_up "[llength $missing] loaded drivers without parasitics, first [join [lrange $missing 0 9] {, }]"
  }
}

# Constraints
# The clock trees are built in both levels' final netlists, so the SDC measures its port budgets
# from propagated latencies.
if {!$ideal} {
  set ::clock_tree_built 1
}

# Port budgets
# The SDCs count their port budgets from at_mean_arrival, which flat would average over the tiles'
# registers too. The top's sign-off reads the tiles as macros, so its mean covers the top's own
# registers alone. Once the SDC has sourced sdc.tcl, at_mean_arrival is replaced by one that
# measures the clock the same way and then keeps only the registers placed in the top itself.
proc own_arrivals {clock} {
  if {![info exists ::own_arrivals($clock)]} {
    lassign [::clock_arrival::measure $clock] name pins means
    set own [dict filter $pins script {pin corners} {expr {[[$pin instance] parent] eq $::top}}]
    set times {}
    dict for {pin corners} $own {
      dict for {corner time} $corners { dict lappend times $corner $time }
    }
    set own_means [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
    set ::own_arrivals($clock) [list $name $own $own_means [dict size $pins] $means]
  }
  return $::own_arrivals($clock)
}

proc own_reference {clock} {
  lassign [own_arrivals $clock] name pins means
  if {![dict size $means]} {
    dict set ::references $name {}
    return [list -clock $name]
  }
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    lappend ranked [list $off [get_full_name $pin] $pin [lindex [dict get $rising $name] 1]]
  }
  if {![llength $ranked]} {
    give_up "$name reaches every register of the top inverted, so no reference pin can be chosen"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin arrival
  dict set ::references $name [list $label $arrival]
  return [list -clock $name -reference_pin $pin]
}

proc replace_helper {args} {
  if {[info commands ::clock_arrival::measure] eq ""} return
  proc ::at_mean_arrival {clock} { own_reference $clock }
  proc ::mean_clock_arrival {clock {corner ""}} {
    lassign [own_arrivals $clock] name pins means
    if {![dict size $means]} { return 0.0 }
    return [sta::time_sta_ui [lindex $means 1]]
  }
}

set ::references [dict create]
trace add execution source leave replace_helper
if {[catch {source $::env(FLAT_SDC)} message]} {
  give_up "cannot source $::env(FLAT_SDC): $message"
}
trace remove execution source leave replace_helper
if {[info commands ::clock_arrival::measure] ne "" && [string first own_reference [info body ::at_mean_arrival]] < 0} {
  give_up "at_mean_arrival was not replaced, so the port budgets would count from the tiles' registers"
}
if {!$ideal} {
  set_propagated_clock [all_clocks]
}
note "clocks         [lsort [lmap clock [all_clocks] {get_full_name $clock}]], [expr {$ideal ? {ideal} : {propagated}}]"
note ""

note "Port reference"
note [format "%-10s %9s %9s %11s %11s %11s  %s" clock registers top "mean (ps)" "top (ps)" "pin (ps)" "reference pin"]
foreach name [lsort [array names ::own_arrivals]] {
  lassign $::own_arrivals($name) clock pins means all all_means
  set text [format "%-10s %9d %9d" $clock $all [dict size $pins]]
  foreach values [list $all_means $means] {
    append text [format " %11s" [expr {[dict size $values] ? [format %.1f [sta::time_sta_ui [lindex $values 1]]] : "-"}]]
  }
  set chosen [expr {[dict exists $::references $clock] ? [dict get $::references $clock] : {}}]
  if {[llength $chosen]} {
    lassign $chosen label arrival
    append text [format " %11.1f  %s" [sta::time_sta_ui $arrival] $label]
  } else {
    append text [format " %11s  %s" - "none, ideal edge"]
  }
  note $text
}
note ""

# Slack
# The verdict covers every constrained path: between registers, those through the tiles' ports
# included, from the top's inputs and to its outputs.
proc slacks {side args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 5000 -endpoint_path_count 1 \
      -sort_by_slack {*}$args] {
    if {[string first / [get_full_name [get_property $path endpoint]]] < 0} continue
    set value [get_property $path slack]
    if {$worst eq "" || $value < $worst} { set worst $value }
  }
  return [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
}

proc worst {side args} {
  set slack ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} { set slack $value }
  }
  return [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
}

set clock_pins [all_registers -clock_pins]
set failed 0
set summary {}
note "Slack"
note [format "%-44s %10s %12s" "" "worst (ps)" "TNS (ps)"]
foreach {check side} {setup max hold min} {
  set all [worst $side]
  if {![string is double -strict $all] || abs($all) > 1e20} {
    give_up "no constrained $check path in mode $mode"
  }
  set total [format %.1f [total_negative_slack -$side]]
  note [format "%-44s %10.1f %12.1f" "$check, every path" $all $total]
  set ports {}
  foreach {label filter} [list "between registers" [list -from $clock_pins] \
      "from top inputs" [list -from [all_inputs]] "to top outputs" [list -to [all_outputs]]] {
    set value [expr {$label eq "between registers" ? [slacks $side {*}$filter] : [worst $side {*}$filter]}]
    note [format "%-44s %10s" "$check, $label" $value]
    if {$label ne "between registers" && $value ne "-"} { lappend ports $value }
  }
  if {![llength $ports]} {
    give_up "no constrained $check path at the top's ports in mode $mode"
  }
  if {$all < 0} { set failed 1 }
  lappend summary $check $all $total [tcl::mathfunc::min {*}$ports]
}
note ""

# Slack by level
# Endpoints in each tile copy and in the top's own cells, and paths through the tiles' ports,
# which neither level's own sign-off times against the other's netlist.
set boundary [get_pins -of_objects [get_cells $tiles]]
note [format "%-22s %10s %10s" "worst slack (ps)" setup hold]
foreach tile $tiles {
  set cells [dict get $cells_of $tile]
  note [format "%-22s %10s %10s" $tile [worst max -to $cells] [worst min -to $cells]]
}
set cells [concat [dict get $cells_of top] [all_outputs]]
note [format "%-22s %10s %10s" "top cells and ports" [worst max -to $cells] [worst min -to $cells]]
note [format "%-22s %10s %10s" "through tile ports" [worst max -through $boundary] [worst min -through $boundary]]
note ""

# Worst paths
foreach {check side} {setup max hold min} {
  note "Worst $check endpoints"
  report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -format end -digits 1 >> $report
  note "Worst $check path of each path group"
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  note "Worst $check path through tile ports"
  report_checks -path_delay $side -through $boundary -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $report
  note "Worst $check paths from top inputs"
  report_checks -path_delay $side -from [all_inputs] -group_path_count $path_count -endpoint_path_count 1 \
    -format end -digits 1 >> $report
  report_checks -path_delay $side -from [all_inputs] -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $report
  note "Worst $check paths to top outputs"
  report_checks -path_delay $side -to [all_outputs] -group_path_count $path_count -endpoint_path_count 1 \
    -format end -digits 1 >> $report
  report_checks -path_delay $side -to [all_outputs] -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $report
}

set verdict [expr {$failed ? "FAIL" : "PASS"}]
lassign $summary - setup_wns setup_tns setup_ports - hold_wns hold_tns hold_ports
note "RESULT $mode $corner setup_wns=$setup_wns setup_tns=$setup_tns hold_wns=$hold_wns hold_tns=$hold_tns\
 setup_ports=$setup_ports hold_ports=$hold_ports $verdict"
exit $failed
