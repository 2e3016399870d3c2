# Floorplan and scan targets of a placed level
# Run through the flow's 'run' target of bira_tile or bira_top, so that the flow's settings are in
# the environment. Reads 2_floorplan.odb and 3_place.odb and exits non-zero on any miss.

set level $::env(DESIGN_NAME)
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
}

proc read_database {name} {
  set path $::env(RESULTS_DIR)/$name
  if {![file exists $path]} {
    error "missing $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Standard-cell area over core area, taps and fill left out
proc utilization {block} {
  set core [$block getCoreArea]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
}

proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return {}
}

proc bus_bits {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

# Pins of a group must lie on one edge, in the given order along it.
proc check_edge {block edge pins} {
  set die [$block getDieArea]
  set previous {}
  set previous_name {}
  foreach name $pins {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { fail "pin $name: no such port"; continue }
    set box [pin_box $bterm]
    if {$box eq {}} { fail "pin $name: not placed"; continue }
    lassign $box x_low y_low x_high y_high layer
    switch $edge {
      east  { set on_edge [expr {$x_high == [$die xMax]}]; set along $y_low }
      west  { set on_edge [expr {$x_low == [$die xMin]}];  set along $y_low }
      north { set on_edge [expr {$y_high == [$die yMax]}]; set along $x_low }
      south { set on_edge [expr {$y_low == [$die yMin]}];  set along $x_low }
    }
    if {!$on_edge} { fail "pin $name: off the $edge edge" }
    if {$previous ne {} && $along <= $previous} {
      fail "pin $name: out of order after $previous_name on the $edge edge"
    }
    set previous $along
    set previous_name $name
  }
}

# Bounding boxes of ports, in database units
proc pin_boxes {block names} {
  set boxes {}
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { fail "pin $name: no such port"; continue }
    set box [pin_box $bterm]
    if {$box eq {}} { fail "pin $name: not placed"; continue }
    lappend boxes [lrange $box 0 3]
  }
  return $boxes
}

# Farthest cell of a unit from the box around its pins, as distance in um, name and cell count
proc unit_distance {block boxes prefixes} {
  if {![llength $boxes]} { return [list 0.0 {} 0] }
  lassign [lindex $boxes 0] x0 y0 x1 y1
  foreach box $boxes {
    set x0 [expr {min($x0, [lindex $box 0])}]
    set y0 [expr {min($y0, [lindex $box 1])}]
    set x1 [expr {max($x1, [lindex $box 2])}]
    set y1 [expr {max($y1, [lindex $box 3])}]
  }
  set worst 0.0
  set farthest {}
  set cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set member 0
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} { set member 1; break }
    }
    if {!$member} continue
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && [regexp {/[a-z_]+[0-9]+$} $name]} continue
    incr cells
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    set distance [microns $block [expr {$dx + $dy}]]
    if {$distance > $worst} {
      set worst $distance
      set farthest $name
    }
  }
  return [list $worst $farthest $cells]
}

# Chains traced in the netlist from scan_in[k] to scan_out[k], through buffers
proc trace_chain {block k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set length 0
  set seen {}
  while {1} {
    set next {}
    set reached_port 0
    set frontier [list $net]
    while {[llength $frontier]} {
      set frontier_net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach bterm [$frontier_net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$k\]"} { set reached_port 1 }
      }
      foreach iterm [$frontier_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend next $inst
        } elseif {[regexp {^(BUF|HB|INV)} $master_name]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend frontier [$output getNet] }
          }
        }
      }
    }
    if {$reached_port && ![llength $next]} { return [list $length $seen] }
    if {[llength $next] != 1} {
      fail "chain $k: [llength $next] scan inputs follow stage $length"
      return [list $length $seen]
    }
    set flop [lindex $next 0]
    if {[dict exists $seen [$flop getName]]} {
      fail "chain $k: loops at [$flop getName]"
      return [list $length $seen]
    }
    dict set seen [$flop getName] 1
    incr length
    set net [[$flop findITerm QN] getNet]
  }
}

proc check_chains {block chains} {
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
  }
  set other_flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} { lappend other_flops [$inst getName] }
  }
  if {[llength $other_flops]} { fail "scan: [llength $other_flops] registers are not scan flops" }

  if {$::env(BIRA_SCAN_CHAINS) ne $chains} {
    fail "scan: flow stitches chains $::env(BIRA_SCAN_CHAINS), chains $chains planned"
  }

  set lengths {}
  set total 0
  foreach k $chains {
    lassign [trace_chain $block $k] length members
    lappend lengths $length
    incr total $length
  }
  if {$total != $scan_flops} { fail "scan: chains hold $total of $scan_flops scan flops" }
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "scan: chains are not balanced ($lengths)"
  }
  puts "Scan chains $chains, lengths $lengths"
}

set floorplan [read_database 2_floorplan.odb]
set placed [read_database [expr {[info exists ::env(BIRA_CHECK_DB)] ? $::env(BIRA_CHECK_DB) : "3_place"}].odb]
set die [$placed getDieArea]
set width [microns $placed [$die dx]]
set height [microns $placed [$die dy]]

switch $level {
  bira_tile {
    set used [utilization $floorplan]
    puts [format "Tile: die %.3f x %.3f um, aspect 1:%.4f, utilization at floorplan %.2f%%" \
      $width $height [expr {$height / $width}] $used]
    if {abs($used - 58.0) > 2.0} { fail [format "utilization %.2f%% at floorplan, 58 +-2 planned" $used] }
    if {abs($height / $width / 1.3 - 1.0) > 0.02} {
      fail [format "aspect 1:%.4f, 1:1.3 +-2%% planned" [expr {$height / $width}]]
    }
    foreach bterm [$placed getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      check_edge $placed east [list [$bterm getName]]
    }
    if {$::env(MAX_ROUTING_LAYER) ne "M6"} { fail "routing: MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), M6 planned" }
    foreach net {VDD VSS} {
      set layers {}
      foreach bpin [[$placed findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] { dict set layers [[$box getTechLayer] getName] 1 }
      }
      if {[dict keys $layers] ne {M6}} { fail "supply: $net pins on [dict keys $layers], M6 planned" }
    }
    check_chains $placed {0 1}
  }
  bira_top {
    set south {}
    foreach lane {0 1 2 3} {
      set south [concat $south [bus_bits fail_data [expr {24 * $lane}] [expr {24 * $lane + 23}]] "fail_valid\[$lane\]" "fail_ready\[$lane\]"]
    }
    set south [concat $south clk rst_n res_ready res_valid [bus_bits res_lane 0 2] [bus_bits res_data 0 63]]
    foreach lane {4 5 6 7} {
      set south [concat $south [bus_bits fail_data [expr {24 * $lane}] [expr {24 * $lane + 23}]] "fail_valid\[$lane\]" "fail_ready\[$lane\]"]
    }
    check_edge $placed south $south
    check_edge $placed west [concat apb_pclk apb_presetn apb_psel apb_penable apb_pwrite [bus_bits apb_paddr 0 11] \
      [bus_bits apb_pwdata 0 31] [bus_bits apb_pstrb 0 3] [bus_bits apb_pprot 0 2] [bus_bits apb_prdata 0 31] \
      apb_pready apb_pslverr]
    check_edge $placed north [concat test_mode scan_en scan_clk0 scan_clk1 scan_clk2 scan_clk3 \
      [bus_bits scan_in 0 17] [bus_bits scan_out 0 17]]

    # Tiles: west column R0 (lanes 0 to 3), east column MY (lanes 4 to 7), south to north,
    # channels of at most 10 um within a column
    set columns {}
    foreach lane {0 1 2 3 4 5 6 7} {
      set tile [$placed findInst "u_tile$lane"]
      if {$tile eq "NULL"} { fail "tile u_tile$lane: missing"; continue }
      set orient [$tile getOrient]
      set planned [expr {$lane < 4 ? "R0" : "MY"}]
      if {$orient ne $planned} { fail "tile u_tile$lane: $orient, $planned planned" }
      dict lappend columns [expr {$lane / 4}] [$tile getBBox]
    }
    dict for {column boxes} $columns {
      for {set row 1} {$row < [llength $boxes]} {incr row} {
        set below [lindex $boxes [expr {$row - 1}]]
        set above [lindex $boxes $row]
        set channel [microns $placed [expr {[$above yMin] - [$below yMax]}]]
        if {[$above xMin] != [$below xMin]} { fail "tiles of column $column are not aligned" }
        if {$channel < 0 || $channel > 10.0} { fail [format "channel of %.3f um below row %d of column %d" $channel $row $column] }
      }
    }
    # Channels hold no cells.
    set channel_cells 0
    dict for {column boxes} $columns {
      for {set row 1} {$row < [llength $boxes]} {incr row} {
        set below [lindex $boxes [expr {$row - 1}]]
        set above [lindex $boxes $row]
        foreach inst [$placed getInsts] {
          if {[[$inst getMaster] isBlock]} continue
          set box [$inst getBBox]
          if {[$box xMax] > [$below xMin] && [$box xMin] < [$below xMax] &&
              [$box yMax] > [$below yMax] && [$box yMin] < [$above yMin]} {
            incr channel_cells
          }
        }
      }
    }
    if {$channel_cells} { fail "$channel_cells cells in the channels between tiles" }

    set west [lindex [dict get $columns 0] 0]
    set east [lindex [dict get $columns 1] 0]
    if {[$west xMax] >= [$east xMin]} { fail "the lane 0 to 3 column is not west of the lane 4 to 7 column" }

    # Outline
    lassign $::env(BIRA_FLOORPLAN_DIE) outline_width outline_height
    if {$width > $outline_width + 1e-3 || $height > $outline_height + 1e-3} {
      fail [format "die %.3f x %.3f um, outside the %.3f x %.3f um outline" $width $height $outline_width $outline_height]
    }

    # Units at their data: each port stage over its lane's pins, the output stage over the result
    # pins, each result buffer beside its tile's result pins (distance in x plus y from the pins'
    # box).
    # Buffers that placement and repair put on the wires between stages are left out, since they
    # belong to the wire.
    set lanes {}
    for {set lane 0} {$lane < 8} {incr lane} {
      set names [concat [bus_bits fail_data [expr {24 * $lane}] [expr {24 * $lane + 23}]] "fail_valid\[$lane\]" "fail_ready\[$lane\]"]
      lappend lanes "port stage $lane" [pin_boxes $placed $names] 10.0 [list "u_lane_pipe$lane/u_port_stage/" "u_lane_pipe$lane/_"]
    }
    set names [concat res_valid res_ready [bus_bits res_lane 0 2] [bus_bits res_data 0 63]]
    lappend lanes "output stage" [pin_boxes $placed $names] 10.0 [list "u_result_arbiter/u_output_stage/"]
    for {set lane 0} {$lane < 8} {incr lane} {
      set tile [$placed findInst "u_tile$lane"]
      if {$tile eq "NULL"} continue
      set boxes {}
      foreach iterm [$tile getITerms] {
        if {[string match {res_*} [[$iterm getMTerm] getName]]} {
          set box [$iterm getBBox]
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend lanes "result buffer $lane" $boxes 15.0 [list "u_result_buffer$lane/"]
    }
    foreach {unit boxes limit prefixes} $lanes {
      lassign [unit_distance $placed $boxes $prefixes] distance farthest cells
      puts [format "%s: %d cells, farthest %.1f um from its pins (%s)" $unit $cells $distance $farthest]
      if {$cells == 0} {
        fail "$unit: no cells"
      } elseif {$distance > $limit} {
        fail [format "%s: %s %.1f um from its pins, at most %.1f" $unit $farthest $distance $limit]
      }
    }

    if {$::env(MAX_ROUTING_LAYER) ne "M7"} { fail "routing: MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), M7 planned" }
    check_chains $placed {16 17}
  }
  default {
    error "no floorplan targets for $level"
  }
}

if {$::env(MIN_ROUTING_LAYER) ne "M2"} { fail "routing: MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER), M2 planned" }

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $failure" }
  error "[llength $failures] floorplan target misses in $level"
}
puts "PASS floorplan and scan targets of $level"
