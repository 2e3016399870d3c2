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

# Clock pin slew first, since its buffers move the arrivals that the balance below works on
source [file join [file dirname [info script]] clock_slew.tcl]
source [file join [file dirname [info script]] port_balance.tcl]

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
    sta::delays_invalid
  }
  puts [format "Tile balance: %s at %.1f ps, top registers at %.1f ps" $name \
    [get_property $pin arrival_max_rise] $mean_top]
}

# Top registers earlier than the tiles' own trees: a chain at the root of the core clock
while {[mean_arrival $top_pins] - [mean_arrival $tile_pins] < $insertion - 15.0 && $added < 80} {
  insert_buffer -buffer_cell $buffer -net $root -buffer_name tile_balance_$added -net_name tile_balance_net_$added
  incr added
  estimate_parasitics -placement
  sta::delays_invalid
}

set gap [expr {[mean_arrival $top_pins] - [mean_arrival $tile_pins] - $insertion}]
puts [format "Tile balance: top registers trail the tile pins by %.1f ps more than the tiles' %.1f, %d buffers" \
  $gap $insertion $added]
if {abs($gap) > 20.0} {
  error "tile balance left $gap ps"
}

# Port registers of clk, on placement parasitics, about their own mean, which lies about 30 ps after
# the mean of all registers. Their input paths need that time: centred on the mean of all registers,
# the lanes' port stages lost it from their input budgets at SS, and shift hold at FF, counted from a
# register 145 ps before them, kept its hold buffers there (-48.0 ps on the global routes of the
# fourth clean run). The tail beyond 35 ps moves up in the ECO (BIRA_ECO_PORT_LATE): 51 of 555 lay
# over the 41.65 ps allowed, up to 43.1 ps, on the routed top of the third clean run.
port_balance 25.0 tile_balance {estimate_parasitics -placement}

source [file join [file dirname [info script]] cts_repair.tcl]
