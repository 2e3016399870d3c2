# Tile pins, all on the east edge, which faces the spine

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_east [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

set layer [[ord::get_db_tech] findLayer M4]
set track_pitch [expr {double([$layer getPitch]) / $dbu}]
set pin_width [expr {double([$layer getWidth]) / $dbu}]
set pin_length [expr {4 * $pin_width}]

# Groups from south to north
proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}
set fail_pins [concat [bus_bits fail_data 24] fail_valid fail_ready]
set control_pins [concat clk rst_n test_mode scan_en scan_clk [bus_bits scan_in 2] [bus_bits scan_out 2]]
set result_pins [concat res_ready res_valid [bus_bits res_data 64]]

# The result stream, the longest group, fills three quarters of the north half.
set pitch_tracks [expr {int(0.75 * $die_height / 2 / [llength $result_pins] / $track_pitch)}]
set pitch [expr {$pitch_tracks * $track_pitch}]
set edge_margin [expr {$::env(BIRA_CORE_MARGIN) + $pitch}]
puts [format "Tile pin pitch %.3f um (%d M4 tracks)" $pitch $pitch_tracks]

proc place_group {pins y_first pitch x layer_name size} {
  set y $y_first
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer_name -location [list $x $y] \
      -pin_size $size -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

set size [list $pin_length $pin_width]
set control_first [expr {$die_height / 2 - $pitch * ([llength $control_pins] - 1) / 2.0}]
set result_first [expr {$die_height - $edge_margin - $pitch * ([llength $result_pins] - 1)}]
place_group $fail_pins $edge_margin $pitch $die_east M4 $size
place_group $control_pins $control_first $pitch $die_east M4 $size
place_group $result_pins $result_first $pitch $die_east M4 $size

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
  error "tile ports without a pin: $unplaced"
}
