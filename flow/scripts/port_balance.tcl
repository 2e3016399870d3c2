# Port register balance of the top's clk, after the tree and again on the routed wires

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Sign-off holds each register that a port of clk reaches within 41.65 ps (5% of the period) of
# the mean arrival of all of clk's registers. This balance centres the port registers on their own
# mean instead, and delays only early ones: the tile's port registers lie about 28 ps after the
# all-register mean at SS, and two of them stayed 42.6 ps after it. Gated branches of the tree came out up to 134 ps early at SS in the first
# sign-off run of the top. A buffer ahead of the clock pins of each early group on a leaf net
# delays them; the loop ends when every port register is within the target or after 12 rounds.
# The ports timed against clk: fail lanes, result stream, core reset and scan data (scan_en and
# test_mode are held by case analysis, the APB ports belong to apb_pclk).
# update is the command that brings the parasitics up to date after each round.
# The clock pins of the registers that a port of clk reaches, or that reach one (the top's tile
# copies and clock gates left out)
proc port_register_pins {} {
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
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1 && direction == input"] {
      lappend port_pins $pin
    }
  }
  if {[llength $port_pins] == 0} {
    error "no port registers of clk found"
  }
  return $port_pins
}

proc port_balance {target prefix update} {
  set port_pins [port_register_pins]

  set added 0
  for {set round 0} {$round < 12} {incr round} {
    set mean [mean_arrival $port_pins]
    set early [dict create]
    set nets [dict create]
    foreach pin $port_pins {
      if {[get_property $pin arrival_max_rise] < $mean - $target} {
        set net [get_nets -of_objects $pin]
        dict set nets [get_full_name $net] $net
        dict lappend early [get_full_name $net] $pin
      }
    }
    if {[dict size $early] == 0} {
      break
    }
    dict for {name pins} $early {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [dict get $nets $name] -load_pins $pins \
        -buffer_name ${prefix}_port_$added -net_name ${prefix}_port_net_$added
      incr added
    }
    eval $update
    sta::delays_invalid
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
    [llength $port_pins] $spread_low $spread_high $added]
  set ::port_balance_done 1
}

# Late port registers, against the mean arrival of all of clk's registers as sign-off counts it.
# port_balance only delays early registers. Each port register later than that mean by more than
# target ps (arrivals with the SDC's derates) takes its clock from the input net of its leaf
# buffer instead, one buffer earlier. On the tile's routed ECO the input stage's two valid flags
# stood +40.1 and +39.3 ps after the mean (42.6 ps in sign-off, at most 41.65) on
# clknet_3_6__leaf_core_clk_regs; moved one buffer up, the latest port register read +32.4 ps.
# The leaf and the buffer's input net change pins, so the ECO routes both again.
proc port_late {target update} {
  set all_pins [all_registers -clock clk -edge_triggered -clock_pins]
  set mean [mean_arrival $all_pins]
  set moved 0
  foreach pin [port_register_pins] {
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    if {$offset <= $target} {
      continue
    }
    set leaf [get_nets -of_objects $pin]
    set drivers [get_pins -of_objects $leaf -filter "direction == output"]
    if {[llength $drivers] != 1} {
      error "port_late: [get_full_name $leaf] has [llength $drivers] drivers"
    }
    set buffer [get_cells -of_objects $drivers]
    if {![string match BUF* [get_property $buffer ref_name]]} {
      error "port_late: [get_full_name $pin] hangs on [get_property $buffer ref_name], not a clock buffer"
    }
    set upstream [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
    puts [format "Port late: %s at %+.1f ps from the mean of all registers, moved from %s to %s" \
      [get_full_name $pin] $offset [get_full_name $leaf] [get_full_name $upstream]]
    disconnect_pin $leaf $pin
    connect_pin $upstream $pin
    incr moved
  }
  eval $update
  sta::delays_invalid
  set mean [mean_arrival $all_pins]
  set latest -1e9
  foreach pin [port_register_pins] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise] - $mean)}]
  }
  puts [format "Port late: %d clock pins moved, latest port register %+.1f ps from the mean of all registers" \
    $moved $latest]
  if {$latest > $target} {
    error "port_late: a port register still lies [format %.1f $latest] ps after the mean"
  }
}
