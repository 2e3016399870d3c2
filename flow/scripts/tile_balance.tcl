# Clock tree balance between the top's registers and the tiles
# The tree builder balances the tiles' clock pins with the input of the top's clock mux, so the
# top's registers trail the tile pins by the whole core tree (505 ps at SS, where the tiles' own
# trees take 390). Its own insertion delay is off, because it took the slow view's insertion
# against fast-corner delays (385 ps of trail at FF). Buffer chains ahead of the tile pins, or at
# the root of the core clock, now make the trail equal the tiles' insertion at the slow corner, and
# the chains scale with the corner as the tiles' trees do.
# cts_repair.tcl follows.

source [file join [file dirname [info script]] tile_latency.tcl]

set ::clock_tree_built 1
read_sdc $::env(BIRA_FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set insertion [tile_insertion]
set tile_pins [get_pins u_tile*/clk]
set top_pins {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
  if {![string match u_tile* [get_full_name $pin]]} {
    lappend top_pins $pin
  }
}
set root [get_nets -of_objects [get_pins u_test_ctrl/u_core_clock_mux/u_select/Y]]
set buffer BUFx4_ASAP7_75t_R

# Top registers later than the tiles' own trees: a chain ahead of each tile pin
set added 0
set mean_top [mean_arrival $top_pins]
foreach pin $tile_pins {
  set name [get_full_name $pin]
  while {$mean_top - [get_property $pin arrival_max_rise] > $insertion + 15.0 && $added < 80} {
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell $buffer -net $net -load_pins $pin -buffer_name tile_balance_$added \
      -net_name tile_balance_net_$added
    incr added
    estimate_parasitics -placement
  }
  puts [format "Tile balance: %s at %.1f ps, top registers at %.1f ps" $name \
    [get_property $pin arrival_max_rise] $mean_top]
}

# Top registers earlier than the tiles' own trees: a chain at the root of the core clock
while {[mean_arrival $top_pins] - [mean_arrival $tile_pins] < $insertion - 15.0 && $added < 80} {
  insert_buffer -buffer_cell $buffer -net $root -buffer_name tile_balance_$added -net_name tile_balance_net_$added
  incr added
  estimate_parasitics -placement
}

set gap [expr {[mean_arrival $top_pins] - [mean_arrival $tile_pins] - $insertion}]
puts [format "Tile balance: top registers trail the tile pins by %.1f ps more than the tiles' %.1f, %d buffers" \
  $gap $insertion $added]
if {abs($gap) > 20.0} {
  error "tile balance left $gap ps"
}

# Port registers of clk
# Sign-off holds each register that a port of clk reaches within 41.65 ps (5% of the period) of
# their mean arrival. Gated branches of the tree came out up to 134 ps early at SS in the first
# sign-off run of the top. A buffer ahead of the clock pins of each early group on a leaf net
# delays them; the loop ends when every port register is within 25 ps or after 12 rounds.
# The ports timed against clk: fail lanes, result stream, core reset and scan data (scan_en and
# test_mode are held by case analysis, the APB ports belong to apb_pclk).
set clk_inputs [get_ports {fail_valid* fail_data* res_ready rst_n scan_in*}]
set clk_outputs [get_ports {fail_ready* res_valid res_data* res_lane* scan_out*}]
set port_regs [concat \
  [get_fanout -from $clk_inputs -endpoints_only -only_cells -flat] \
  [get_fanin -to $clk_outputs -startpoints_only -only_cells -flat]]
set clk_regs [dict create]
foreach cell [all_registers -clock clk -edge_triggered -cells] {
  dict set clk_regs [get_full_name $cell] 1
}
set port_pins {}
foreach cell [lsort -unique $port_regs] {
  set name [get_full_name $cell]
  if {![dict exists $clk_regs $name] || [string match u_tile* $name]
      || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
    lappend port_pins $pin
  }
}
if {[llength $port_pins] == 0} {
  error "no port registers of clk found"
}
set skew_added 0
for {set round 0} {$round < 12} {incr round} {
  set mean [mean_arrival $port_pins]
  set early [dict create]
  foreach pin $port_pins {
    if {[get_property $pin arrival_max_rise] < $mean - 25.0} {
      dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  if {[dict size $early] == 0} {
    break
  }
  dict for {net pins} $early {
    insert_buffer -buffer_cell $buffer -net [get_nets $net] -load_pins $pins \
      -buffer_name port_balance_$skew_added -net_name port_balance_net_$skew_added
    incr skew_added
  }
  estimate_parasitics -placement
}
set mean [mean_arrival $port_pins]
set spread_low 0.0
set spread_high 0.0
foreach pin $port_pins {
  set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
  set spread_low [expr {min($spread_low, $offset)}]
  set spread_high [expr {max($spread_high, $offset)}]
}
puts [format "Port balance: %d port registers of clk, %.1f to %+.1f ps about their mean, %d buffers" \
  [llength $port_pins] $spread_low $spread_high $skew_added]

source [file join [file dirname [info script]] cts_repair.tcl]
