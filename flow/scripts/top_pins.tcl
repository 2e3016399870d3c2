# Top pins
# South, west to east: lanes 0 to 3, clk and rst_n, the result stream, lanes 4 to 7, in the test
# engine's order. West: APB from the south corner up. North: test and scan pins at the spine.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc bus_bits {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

proc lane_pins {lane} {
  return [concat [bus_bits fail_data [expr {24 * $lane}] [expr {24 * $lane + 23}]] \
    "fail_valid\[$lane\]" "fail_ready\[$lane\]"]
}

proc track_pitch {name} {
  return [um [[[ord::get_db_tech] findLayer $name] getPitch]]
}

proc pin_size {name} {
  set width [um [[[ord::get_db_tech] findLayer $name] getWidth]]
  return [list $width [expr {4 * $width}]]
}

# A row of pins along an edge from a start, in whole tracks
proc place_row {pins layer edge start pitch} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set size [pin_size $layer]
  if {$edge in {west east}} { set size [lreverse $size] }
  set at $start
  foreach pin $pins {
    switch $edge {
      south { set location [list $at [um [$die yMin]]] }
      north { set location [list $at [um [$die yMax]]] }
      west  { set location [list [um [$die xMin]] $at] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set at [expr {$at + $pitch}]
  }
}

# South edge, spread over the core width
set south {}
foreach lane {0 1 2 3} { set south [concat $south [lane_pins $lane]] }
set south [concat $south clk rst_n res_ready res_valid [bus_bits res_lane 0 2] [bus_bits res_data 0 63]]
foreach lane {4 5 6 7} { set south [concat $south [lane_pins $lane]] }
set pitch [expr {floor([um [$core dx]] / [llength $south] / [track_pitch M5]) * [track_pitch M5]}]
place_row $south M5 south [expr {[um [$core xMin]] + $pitch / 2}] $pitch
puts [format "Top south pins: %d at %.3f um" [llength $south] $pitch]

# West edge, APB from the south corner
set apb [concat apb_pclk apb_presetn apb_psel apb_penable apb_pwrite [bus_bits apb_paddr 0 11] \
  [bus_bits apb_pwdata 0 31] [bus_bits apb_pstrb 0 3] [bus_bits apb_pprot 0 2] \
  [bus_bits apb_prdata 0 31] apb_pready apb_pslverr]
set pitch [expr {4 * [track_pitch M4]}]
place_row $apb M4 west [expr {[um [$core yMin]] + $pitch}] $pitch

# North edge, centred on the spine
set north [concat test_mode scan_en scan_clk0 scan_clk1 scan_clk2 scan_clk3 \
  [bus_bits scan_in 0 17] [bus_bits scan_out 0 17]]
set pitch [expr {4 * [track_pitch M5]}]
set centre [expr {[um [$core xMin]] + ([um [$core dx]]) / 2}]
place_row $north M5 north [expr {$centre - $pitch * ([llength $north] - 1) / 2.0}] $pitch

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
  error "top ports without a pin: $unplaced"
}
