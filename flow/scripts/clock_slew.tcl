# Clock pin slew after the tree
# Sign-off allows 60 ps of slew at a clock pin at TT. The tree builder sizes its stages for the
# library's 320 ps, and nets that spread over a long stretch left 132.7 ps at the top's tile reset
# registers and 64 ps at the tile's pair registers (both at TT, on the routed trees). The slow pins
# of such a net are grouped by 30 um squares, and each group gets a buffer at its centre, or halfway
# to it when the driver is far. SS on
# placement parasitics reads about a third above routed TT, so the target here is 55 ps.

set slew_target 55.0
set slew_grid 30.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set slew_added 0
set slew_own [dict create]

for {set round 0} {$round < 6} {incr round} {
  set clock_pins [concat [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1 && direction == input"] \
    [get_pins -quiet {u_tile*/clk u_tile*/scan_clk}]]
  set groups [dict create]
  set nets [dict create]
  foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $slew_target} {
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set net [get_nets -of_objects $pin]
    # The slews behind this step's own buffers read stale in its session: the top's sixth tree got
    # chains of six buffers ahead of single registers, whose pins read 12 ps in a new session. A net
    # that a buffer at its loads' centre drives is therefore left alone.
    if {[dict exists $slew_own [get_full_name $net]]} {
      continue
    }
    set key [list [get_full_name $net] [expr {int($x / $dbu / $slew_grid)}] [expr {int($y / $dbu / $slew_grid)}]]
    dict set nets [get_full_name $net] $net
    dict lappend groups $key [list $pin $x $y]
  }
  if {[dict size $groups] == 0} {
    break
  }

  dict for {key members} $groups {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      lassign $member pin x y
      lappend pins $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $pins]
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]

    # A group far from its driver gets its buffer halfway, and the next round splits the rest.
    set net [dict get $nets [lindex $key 0]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set centred 1
    if {[llength $driver] == 1} {
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
      if {hypot($centre_x - $driver_x, $centre_y - $driver_y) > 2 * $slew_grid * $dbu} {
        set centre_x [expr {($centre_x + $driver_x) / 2.0}]
        set centre_y [expr {($centre_y + $driver_y) / 2.0}]
        set centred 0
      }
    }
    set location [list [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -net $net -load_pins $pins \
      -location $location -buffer_name clock_slew_$slew_added -net_name clock_slew_net_$slew_added
    if {$centred} {
      dict set slew_own [get_full_name [get_nets -of_objects [lindex $pins 0]]] 1
    }
    incr slew_added
  }

  # Without a full recalculation the next round read the old slews and stacked buffers.
  estimate_parasitics -placement
  sta::delays_invalid
}

set slew_worst 0.0
set slew_over 0
foreach pin [concat [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1 && direction == input"] \
               [get_pins -quiet {u_tile*/clk u_tile*/scan_clk}]] {
  set slew [get_property $pin slew_max]
  if {[string is double -strict $slew]} {
    set slew_worst [expr {max($slew_worst, $slew)}]
    if {$slew > $slew_target} {
      incr slew_over
    }
  }
}
puts [format "Clock slew: %d buffers, worst clock pin %.1f ps at SS, %d pins over %.0f ps" \
  $slew_added $slew_worst $slew_over $slew_target]
set ::clock_slew_done 1
