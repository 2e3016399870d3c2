# Port register balance of the top's clk, after the tree and again on the routed wires

# Mean clock arrival of clock pins, leaving out a pin without a finite arrival
proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "mean_arrival: no clock pin with an arrival among [llength $pins]"
  }
  return [expr {$total / $count}]
}

# The clock pins of all of clk's registers as sign-off counts them, without the hardened blocks: at
# the top the tiles' clock pins are registers of their views, and the mean of all registers with
# them read -inf in the top's first balance against it.
proc clk_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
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

# Against the mean of all of clk's registers (reference "all"), which is what sign-off counts, a late
# group of port registers is moved up the tree. An ungated group gets a branch of its own: a buffer
# of the leaf's size at the group's centre, fed from the net up the tree whose arrival puts the
# group closest to that mean, so the upstream net takes one buffer input instead of the registers. A group behind a clock gate keeps its gate, and the gate's clock pin moves up instead.
# The gates are ICGx1, so no buffer is ever hung on a gate's output: on the tile's input stage
# three buffers there made the gate 64 ps slower.
proc clock_buffer_driver {net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return {}
  }
  set cell [get_cells -of_objects $drivers]
  if {![string match BUF* [get_property $cell ref_name]]} {
    return {}
  }
  return $cell
}

# The net above a pin, through clock buffers only, that brings a group stage ps behind it closest
# to the mean
proc branch_source {pin stage mean} {
  set source {}
  set best 1e9
  set net [get_nets -of_objects $pin]
  while {[set driver [clock_buffer_driver $net]] ne {}} {
    set input [get_pins -of_objects $driver -filter "direction == input"]
    set net [get_nets -of_objects $input]
    if {[clock_buffer_driver $net] eq {}} {
      break
    }
    set distance [expr {abs([get_property $input arrival_max_rise] + $stage - $mean)}]
    if {$distance < $best} {
      set source $net
      set best $distance
    }
  }
  return $source
}

# A gated group: the gate's clock pin moves up
proc gate_move {pins mean moved_gates} {
  upvar $moved_gates gates
  set net [get_nets -of_objects [lindex $pins 0]]
  while {[set driver [clock_buffer_driver $net]] ne {}} {
    set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
  }
  set gate [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $gate] != 1 || ![string match ICG* [get_property $gate ref_name]]} {
    return 0
  }
  set gate_name [get_full_name $gate]
  if {[dict exists $gates $gate_name]} {
    return 0
  }
  set group_arrival [mean_arrival $pins]
  set gate_clock [get_pins -of_objects $gate -filter "is_clock == 1 && direction == input"]
  set gate_net [get_full_name [get_nets -of_objects $gate_clock]]
  set source [branch_source $gate_clock [expr {$group_arrival - [get_property $gate_clock arrival_max_rise]}] $mean]
  if {$source eq {}} {
    return 0
  }

  # The pin moves in the database, and the round's buffers go in before it: an insert_buffer after
  # this move, before the parasitics were estimated again, stopped with EST-0104 (inconsistent
  # parasitics state).
  set iterm [sta::sta_to_db_pin $gate_clock]
  $iterm disconnect
  $iterm connect [[ord::get_db_block] findNet [get_full_name $source]]
  dict set gates $gate_name 1
  puts [format "Port balance: %d port registers at %+.1f ps from the mean of all registers, gate %s moved from %s to %s" \
    [llength $pins] [expr {$group_arrival - $mean}] $gate_name $gate_net [get_full_name $source]]
  return 1
}

# An ungated group: a branch of its own. A group with no buffer above its leaf buffer is gated.
proc port_branch {pins mean prefix index} {
  set leaf [get_nets -of_objects [lindex $pins 0]]
  set leaf_buffer [clock_buffer_driver $leaf]
  if {$leaf_buffer eq {}} {
    return 0
  }
  set leaf_input [get_pins -of_objects $leaf_buffer -filter "direction == input"]
  set group_arrival [mean_arrival $pins]
  set offset [expr {$group_arrival - $mean}]
  set count [llength $pins]
  set source [branch_source $leaf_input [expr {$group_arrival - [get_property $leaf_input arrival_max_rise]}] $mean]
  if {$source eq {}} {
    return gated
  }

  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
  set leaf_name [get_full_name $leaf]
  insert_buffer -buffer_cell [get_property $leaf_buffer ref_name] -net $leaf -load_pins $pins \
    -location $location -buffer_name ${prefix}_branch_$index -net_name ${prefix}_branch_net_$index
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]]
  set buffer_input [get_pins -of_objects $buffer -filter "direction == input"]
  disconnect_pin $leaf $buffer_input
  connect_pin $source $buffer_input
  puts [format "Port balance: %d port registers at %+.1f ps from the mean of all registers, moved from %s to a branch on %s" \
    $count $offset $leaf_name [get_full_name $source]]

  # A leaf buffer left without loads goes, with its net.
  set leaf [get_nets $leaf_name]
  if {[llength [get_pins -quiet -of_objects $leaf -filter "direction == input"]] == 0} {
    set leaf_buffer_name [get_full_name $leaf_buffer]
    disconnect_pin [get_nets -of_objects $leaf_input] $leaf_input
    delete_instance [get_cells $leaf_buffer_name]
    delete_net $leaf
  }
  return 1
}

proc port_balance {target prefix update {reference own}} {
  set port_pins [port_register_pins]
  if {$reference eq "all"} {
    set reference_pins [clk_register_pins]
  } elseif {$reference eq "own"} {
    set reference_pins $port_pins
  } else {
    error "port_balance: reference is own or all, not $reference"
  }

  set added 0
  set branches 0
  set gates 0
  for {set round 0} {$round < 12} {incr round} {
    set mean [mean_arrival $reference_pins]
    set early [dict create]
    set late [dict create]
    set nets [dict create]
    foreach pin $port_pins {
      set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
      set net [get_nets -of_objects $pin]
      if {$offset < -$target} {
        dict set nets [get_full_name $net] $net
        dict lappend early [get_full_name $net] $pin
      } elseif {$offset > $target && $reference eq "all"} {
        dict lappend late [get_full_name $net] $pin
      }
    }
    if {[dict size $early] == 0 && [dict size $late] == 0} {
      break
    }
    set changed 0
    set gated {}
    dict for {name pins} $late {
      set result [port_branch $pins $mean $prefix $branches]
      if {$result eq "gated"} {
        lappend gated $pins
      } elseif {$result} {
        incr branches
        incr changed
      }
    }
    dict for {name pins} $early {
      set net [dict get $nets $name]
      # Against all registers the buffer goes ahead of the leaf buffer, where its one load keeps
      # the step to about 15 ps at SS. On the leaf itself it drove the whole group and added 35 ps,
      # which overshot the window and moved the group up again.
      set leaf_buffer [clock_buffer_driver $net]
      if {$reference eq "all" && $leaf_buffer ne {}} {
        set pins [get_pins -of_objects $leaf_buffer -filter "direction == input"]
        set net [get_nets -of_objects $pins]
      }
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $net -load_pins $pins \
        -buffer_name ${prefix}_port_$added -net_name ${prefix}_port_net_$added
      incr added
      incr changed
    }
    set moved_gates [dict create]
    foreach pins $gated {
      if {[gate_move $pins $mean moved_gates]} {
        incr gates
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
    eval $update
    sta::delays_invalid
  }

  set mean [mean_arrival $reference_pins]
  set spread_low 0.0
  set spread_high 0.0
  foreach pin $port_pins {
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    set spread_low [expr {min($spread_low, $offset)}]
    set spread_high [expr {max($spread_high, $offset)}]
  }
  set about [expr {$reference eq "all" ? "the mean of all registers" : "their mean"}]
  puts [format "Port balance: %d port registers of clk, %.1f to %+.1f ps about %s, %d buffers, %d branches, %d gates moved" \
    [llength $port_pins] $spread_low $spread_high $about $added $branches $gates]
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
  set all_pins [clk_register_pins]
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

# Free registers of clk, against the mean arrival of all of clk's registers. Nearly every register
# of the tile sits behind a clock gate; the 57 that do not hang on a tree of their own, which the
# tree builder balanced with seven delay buffers at its root and left 42.7 ps after the mean of all
# registers on placement wires. They include the analyzers' written flags and the engine's success
# flags, which launched every failing setup path of the tile's clean rebuild, into gated registers
# (-19.6 ps at global route, -49.6 ps routed). Each free register that is not a port register and
# lies more than target ps after the mean takes its clock from the input net of its leaf buffer
# instead, one buffer earlier, where its own inputs keep margin ps beyond that buffer's delay. Hold
# on its outputs is repaired after it.
proc free_balance {target margin update} {
  set all_pins [clk_register_pins]
  set mean [mean_arrival $all_pins]
  set ports [dict create]
  foreach pin [port_register_pins] {
    dict set ports [get_full_name $pin] 1
  }
  set moved 0
  set kept 0
  set left [dict create]
  foreach pin $all_pins {
    if {[dict exists $ports [get_full_name $pin]] || [clock_gate_above $pin] ne {}} {
      continue
    }
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    if {$offset <= $target} {
      continue
    }
    set leaf [get_nets -of_objects $pin]
    set buffer [clock_buffer_driver $leaf]
    if {$buffer eq {}} {
      continue
    }
    set input [get_pins -of_objects $buffer -filter "direction == input"]
    set gain [expr {[get_property $pin arrival_max_rise] - [get_property $input arrival_max_rise]}]
    set cell [get_cells -of_objects $pin]
    set in_slack [pins_slack [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]]
    if {$in_slack - $gain < $margin} {
      incr kept
      puts [format "Free balance: %s kept at %+.1f ps, its inputs have %.1f ps for %.1f ps" \
        [get_full_name $pin] $offset $in_slack $gain]
      continue
    }
    disconnect_pin $leaf $pin
    connect_pin [get_nets -of_objects $input] $pin
    dict set left [get_full_name $buffer] [get_full_name $leaf]
    incr moved
  }
  # A leaf buffer whose registers all moved up drives nothing. Global route gives its one-pin net no
  # guide, and detailed route stops at its output (DRT-0222 at clkbuf_3_3__f_core_clk_regs/Y in the
  # second clean run), so it goes.
  set block [ord::get_db_block]
  set removed 0
  dict for {buffer_name leaf_name} $left {
    if {[llength [get_pins -quiet -of_objects [get_nets $leaf_name] -filter "direction == input"]]} {
      continue
    }
    odb::dbInst_destroy [$block findInst $buffer_name]
    odb::dbNet_destroy [$block findNet $leaf_name]
    incr removed
  }
  eval $update
  sta::delays_invalid
  set mean [mean_arrival $all_pins]
  set low 1e9
  set high -1e9
  foreach pin $all_pins {
    if {[clock_gate_above $pin] ne {}} continue
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    set low [expr {min($low, $offset)}]
    set high [expr {max($high, $offset)}]
  }
  puts [format "Free balance: %d free registers moved one buffer up, %d kept, %d leaf buffers left without a load removed, free registers %+.1f to %+.1f ps about the mean of all registers" \
    $moved $kept $removed $low $high]
  return $moved
}

# The clock gate above a register's clock pin, through the tree's buffers, or nothing
proc clock_gate_above {pin} {
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 20} {incr depth} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return {}
    }
    set cell [get_cells -of_objects $drivers]
    set ref [get_property $cell ref_name]
    if {[string match ICG* $ref]} {
      return $cell
    }
    if {![string match BUF* $ref]} {
      return {}
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return {}
}

# Worst setup slack of some pins, or a large number where none is timed
proc pins_slack {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Gated branches of clk, against the mean arrival of all of clk's registers. The tree builder
# balances a clock gate's branch against the free ones coarsely: on the tile's clean rebuild about
# 400 registers behind the analyzers' entry gates stood 40 to 70 ps before the mean at global route,
# and they captured every failing setup path there (-19.6 ps), while their own outputs had 186 ps
# or more to spare. A gate whose registers' mean lies more than target ps before the mean of all
# registers gets a clock buffer ahead of its clock pin, one load and about 15 ps at SS a round,
# while its registers' outputs keep margin ps beyond the delay. Gates that clock a port register
# are left to port_balance. No buffer goes on a gate's output (see above).
# prepare runs ahead of each round's edits: on global routes the resizer's insert_buffer stops with
# EST-0104 unless the parasitics are the placement's while it edits.
proc gate_balance {target margin prefix update {prepare {}}} {
  set all_pins [clk_register_pins]
  set ports [dict create]
  foreach pin [port_register_pins] {
    dict set ports [get_full_name $pin] 1
  }
  # Each gate of clk with its registers' clock pins
  set groups [dict create]
  foreach pin $all_pins {
    set gate [clock_gate_above $pin]
    if {$gate ne {}} {
      dict lappend groups [get_full_name $gate] $pin
    }
  }
  set skipped [dict create]
  dict for {name pins} $groups {
    foreach pin $pins {
      if {[dict exists $ports [get_full_name $pin]]} {
        dict set skipped $name 1
        break
      }
    }
  }
  set added 0
  set delayed [dict create]
  for {set round 0} {$round < 6} {incr round} {
    set mean [mean_arrival $all_pins]
    set early {}
    dict for {name pins} $groups {
      if {[dict exists $skipped $name]} continue
      set offset [expr {[mean_arrival $pins] - $mean}]
      if {$offset >= -$target} continue
      set cells [get_cells -of_objects $pins]
      set out_slack [pins_slack [get_pins -of_objects $cells -filter "direction == output"]]
      if {$out_slack + $offset < $margin} {
        # Delayed by -offset, the gate's outputs would keep less than margin
        dict set skipped $name 1
        puts [format "Gate balance: %s kept at %+.1f ps, its registers' outputs have %.1f ps" $name $offset $out_slack]
        continue
      }
      lappend early $name
    }
    set changed [llength $early]
    if {$changed} {
      eval $prepare
    }
    foreach name $early {
      set clock_pin [get_pins $name/CLK]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects $clock_pin] \
        -load_pins [list $clock_pin] -buffer_name ${prefix}_gate_$added -net_name ${prefix}_gate_net_$added
      dict incr delayed $name
      incr added
    }
    if {$changed == 0} {
      break
    }
    eval $update
    sta::delays_invalid
  }
  set mean [mean_arrival $all_pins]
  set low 0.0
  set high 0.0
  dict for {name pins} $groups {
    set offset [expr {[mean_arrival $pins] - $mean}]
    set low [expr {min($low, $offset)}]
    set high [expr {max($high, $offset)}]
  }
  puts [format "Gate balance: %d gates of clk, %d delayed by %d buffers, gated groups %.1f to %+.1f ps about the mean of all registers" \
    [dict size $groups] [dict size $delayed] $added $low $high]
  return $added
}

# The clock tree's cells of a level with tiles, which its repairs keep as built and balanced. Setup
# repair swapped the top's core clock trunk (its mux and six buffers) to SLVT, which brought the
# top's registers about 100 ps closer to the tiles' clock pins than tile_balance.tcl had set them,
# and the spine stages missed hold into the tiles' inputs by 62.1 ps at SS on the routed top. At a
# level without tiles the list is empty.
proc top_tree_cells {} {
  set tree {}
  set tiles [get_cells -quiet -hierarchical -filter "ref_name == bira_tile"]
  foreach inst [expr {[llength $tiles] ? [sta::network_leaf_instances] : {}}] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {[[$db_inst getMaster] isBlock] || [$db_inst isDoNotTouch]} {
      continue
    }
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[sta::pin_direction $pin] eq "output" && [sta::is_clock $pin]} {
        lappend tree $db_inst
        break
      }
    }
    $pins finish
  }
  return $tree
}
