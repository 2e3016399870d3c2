# Tile placement: lane i in row i mod 4, west column R0 for lanes 0 to 3, east column MY for
# lanes 4 to 7, so that every tile's pin edge faces the spine

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_south [expr {double([$core yMin]) / $dbu}]

set spine $::env(BIRA_SPINE)
set band $::env(BIRA_BAND)
set gap $::env(BIRA_TILE_GAP)

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "bira_tile"} continue
  if {![regexp {^u_tile([0-7])$} [$inst getName] -> lane]} {
    error "tile [$inst getName] has no lane number"
  }
  set tile_width [expr {double([$master getWidth]) / $dbu}]
  set tile_height [expr {double([$master getHeight]) / $dbu}]
  set row [expr {$lane % 4}]
  set y [expr {$core_south + $band + 0.5 * $gap + $row * ($tile_height + $gap)}]
  if {$lane < 4} {
    place_macro -macro_name [$inst getName] -location [list $core_west $y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$core_west + $tile_width + $spine}] $y] \
      -orientation MY
  }
  $inst setPlacementStatus FIRM
}

source [file join [file dirname [info script]] scan_swap.tcl]

# The core reset synchronizer at the south end of the spine
# Its last stage qualifies fail_ready and res_valid within the cycle and reaches the counters' clock
# gate enables, all in the band, and it resets every stage register. Placed freely it sat beside the
# APB block, 450 ps of buffers from the far result buffers. At the spine's middle it was 300 um of
# wire from the band's ends (-144 ps into the counters' gates at global route). The two stages are
# fixed at the spine's south end, just above the band, before global placement. The registers up
# the spine take the reset as data only, with the whole cycle for the wire.
set tile_master [[$block findInst u_tile0] getMaster]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set target_x [expr {$core_west + $tile_width + 0.5 * $spine}]
set target_y [expr {$core_south + $band}]
set placed_sync 0
foreach stage {stage1 stage2} {
  set inst [$block findInst "u_test_ctrl/u_core_reset_sync/${stage}\$_SDFF_PP0_"]
  if {$inst eq "NULL"} {
    error "no core reset synchronizer stage $stage"
  }
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [expr {double([$box yMin]) / $dbu}]
    if {$best eq "" || abs($row_y - $target_y) < abs($best_y - $target_y)} {
      set best $row
      set best_y $row_y
    }
  }
  set site [expr {double([[$best getSite] getWidth]) / $dbu}]
  set x [expr {$core_west + (round(($target_x - $core_west) / $site) + 40 * $placed_sync) * $site}]
  $inst setOrient [$best getOrient]
  $inst setLocation [expr {round($x * $dbu)}] [[$best getBBox] yMin]
  $inst setPlacementStatus FIRM
  incr placed_sync
  puts [format "Core reset synchronizer %s fixed at (%.3f, %.3f)" $stage $x $best_y]
}

# Regions of the band and the spine
# Placed freely, a lane's port stage went up to 340 um north toward its tile, and the arbiter's
# output stage to the spine's middle, so fail_ready and res_data crossed the die within the cycle
# (-94.9 ps at global route). Every unit of the top gets a region where its data enters or
# leaves, and the regions last through detailed placement (top_release_regions.tcl). They are
# fences there, so top_region_cells.tcl first adds the cells that placement and repair left inside
# a region to its group.
proc pin_span {block names} {
  set low ""
  set high ""
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "no port $name"
    }
    set box [$bterm getBBox]
    if {$low eq "" || [$box xMin] < $low} {
      set low [$box xMin]
    }
    if {$high eq "" || [$box xMax] > $high} {
      set high [$box xMax]
    }
  }
  return [list $low $high]
}

set site_width [expr {round(0.054 * $dbu)}]

# Boxes are snapped inward to whole sites and rows, since the detailed placer takes a cell that
# crosses a box edge as outside its region, even where two boxes of one region meet. Boxes of one
# region therefore meet only along row edges.
proc add_region {block name boxes insts} {
  set core [$block getCoreArea]
  set site [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
  set row [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {[$core xMin] + int(ceil(double($x0 - [$core xMin]) / $site)) * $site}]
    set x1 [expr {[$core xMin] + int(floor(double($x1 - [$core xMin]) / $site)) * $site}]
    set y0 [expr {[$core yMin] + int(ceil(double($y0 - [$core yMin]) / $row)) * $row}]
    set y1 [expr {[$core yMin] + int(floor(double($y1 - [$core yMin]) / $row)) * $row}]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
  }
  if {![llength $insts]} {
    error "no cells for $name"
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "Region %s: %d box(es), %.1f um2, %d cells" $name [llength $boxes] \
    [expr {$area / ([$block getDbUnitsPerMicron] ** 2)}] [llength $insts]]
}

# Cells of a unit not yet in a region
proc unit_cells {block prefixes} {
  set insts {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} continue
    set inst_name [$inst getName]
    foreach prefix $prefixes {
      if {[string first $prefix $inst_name] == 0} {
        lappend insts $inst
        break
      }
    }
  }
  return $insts
}

proc unit_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# The global placer spreads a region's cells over all of it, so each region is sized for its
# unit's cells at 45%, in whole rows or in width, and the units stay compact.
set fill 0.45
set row [expr {round(0.27 * $dbu)}]
proc rows_for {area width fill row} {
  return [expr {int(ceil($area / $fill / $width / $row)) * $row}]
}
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set core_y0 [$core yMin]
set band_top [expr {$core_y0 + round($band * $dbu)}]

# Port stages over their lane's pins, all as deep as the largest needs
set stage_depth 0
for {set lane 0} {$lane < 8} {incr lane} {
  set names [list "fail_valid\[$lane\]" "fail_ready\[$lane\]"]
  for {set bit 0} {$bit < 24} {incr bit} {
    lappend names "fail_data\[[expr {24 * $lane + $bit}]\]"
  }
  lassign [pin_span $block $names] low high
  set lane_span($lane) [list [expr {max($low, $core_x0)}] [expr {min($high, $core_x1)}]]
  set port_cells($lane) [unit_cells $block [list "u_lane_pipe$lane/u_port_stage/" "u_lane_pipe$lane/_"]]
  set depth [rows_for [unit_area $port_cells($lane)] [expr {$high - $low}] $fill $row]
  set stage_depth [expr {max($stage_depth, $depth)}]
}
set stage_top [expr {$core_y0 + $stage_depth}]
for {set lane 0} {$lane < 8} {incr lane} {
  add_region $block port_stage_$lane [list [list [lindex $lane_span($lane) 0] $core_y0 \
    [lindex $lane_span($lane) 1] $stage_top]] $port_cells($lane)
}

# Grant logic of the arbiter, found from its outputs back: the ready of each result buffer and the
# last grant. It closes a loop from every buffer's valid back to its ready within the cycle, so it
# sits in the middle of the spine, halfway along the buffers, and leaves the data and the output
# stage at the pins.
set grant {}
set frontier {}
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {[string match {u_result_arbiter/last_grant*} $inst_name]} {
    dict set grant $inst_name $inst
    lappend frontier $inst
  } elseif {[string match {u_result_buffer*} $inst_name]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} continue
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        if {[$driver isOutputSignal] && [string match {u_result_arbiter/*} [$source getName]] &&
            ![string match {u_result_arbiter/u_output_stage/*} [$source getName]]} {
          lappend frontier $source
        }
      }
    }
  }
}
while {[llength $frontier]} {
  set inst [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  set inst_name [$inst getName]
  if {[dict exists $grant $inst_name] && ![string match {u_result_arbiter/last_grant*} $inst_name]} continue
  dict set grant $inst_name $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    foreach driver [$net getITerms] {
      set source [$driver getInst]
      set source_name [$source getName]
      if {[$driver isOutputSignal] && [string match {u_result_arbiter/*} $source_name] &&
          ![string match {u_result_arbiter/u_output_stage/*} $source_name] &&
          ![dict exists $grant $source_name] &&
          ![regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$source getMaster] getName]]} {
        lappend frontier $source
      }
    }
  }
}


# Arbiter data and output stage over the result pins
set names {res_valid res_ready res_lane[0] res_lane[1] res_lane[2]}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend names "res_data\[$bit\]"
}
lassign [pin_span $block $names] result_x0 result_x1
set insts [lmap inst [unit_cells $block [list "u_result_arbiter/"]] {
  expr {[dict exists $grant [$inst getName]] ? [continue] : $inst}
}]
set result_top [expr {$core_y0 + [rows_for [unit_area $insts] [expr {$result_x1 - $result_x0}] $fill $row]}]
add_region $block result [list [list $result_x0 $core_y0 $result_x1 $result_top]] $insts

# APB at the band's west end above lane 0's port stage, beside its pins on the west edge
set apb_x1 [lindex $lane_span(0) 1]
set insts [unit_cells $block [list "u_apb_regs/"]]
set apb_top [expr {$stage_top + [rows_for [unit_area $insts] [expr {$apb_x1 - $core_x0}] $fill $row]}]
add_region $block apb [list [list $core_x0 $stage_top $apb_x1 $apb_top]] $insts

# Counters above the port stages and around the arbiter, centred on the result pins, where their
# result events come from. Split to both sides of the spine's foot, their shared event buses
# crossed it and global route overflowed there 16 times as much.
set insts [unit_cells $block [list "u_counters/"]]
set counters_area [expr {[unit_area $insts] / $fill}]
set beside [expr {double($result_top - $stage_top) * ($result_x1 - $result_x0)}]
set counters_width [expr {($counters_area + $beside) / ($band_top - $stage_top)}]
set middle [expr {($result_x0 + $result_x1) / 2}]
set counters_x0 [expr {max($middle - round($counters_width / 2), $apb_x1)}]
set counters_x1 [expr {min($middle + round($counters_width / 2), $core_x1)}]
add_region $block counters [list \
  [list $counters_x0 $result_top $counters_x1 $band_top] \
  [list $counters_x0 $stage_top $result_x0 $result_top] \
  [list $result_x1 $stage_top $counters_x1 $result_top]] $insts

# Spine stages against their tiles' input pins, result buffers against their result pins
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set result_low ""
set result_high ""
foreach {name unit pins} {spine_stage u_lane_pipe%d/u_spine_stage/ {fail_*} result_buffer u_result_buffer%d/ {res_*}} {
  for {set lane 0} {$lane < 8} {incr lane} {
    set tile [$block findInst u_tile$lane]
    set low ""
    set high ""
    foreach iterm [$tile getITerms] {
      if {![string match $pins [[$iterm getMTerm] getName]]} continue
      set box [$iterm getBBox]
      if {$low eq "" || [$box yMin] < $low} { set low [$box yMin] }
      if {$high eq "" || [$box yMax] > $high} { set high [$box yMax] }
    }
    if {$pins eq {res_*}} {
      set result_low [expr {$result_low eq "" ? $low : min($result_low, $low)}]
      set result_high [expr {$result_high eq "" ? $high : max($result_high, $high)}]
    }
    set insts [unit_cells $block [list [format $unit $lane]]]
    set width [expr {round([unit_area $insts] / $fill / ($high - $low) / $site_width) * $site_width}]
    set box [$tile getBBox]
    if {$lane < 4} {
      set x0 [expr {[$box xMax] + $halo}]
      set x1 [expr {$x0 + $width + $site_width}]
    } else {
      set x1 [expr {[$box xMin] - $halo}]
      set x0 [expr {$x1 - $width - $site_width}]
    }
    add_region $block ${name}_$lane [list [list $x0 $low $x1 $high]] $insts
  }
}

set insts [dict values $grant]
set side [expr {round(sqrt([unit_area $insts] / $fill))}]
set spine_middle [expr {$core_x0 + round(($tile_width + 0.5 * $spine) * $dbu)}]
set grant_y [expr {($result_low + $result_high) / 2}]
add_region $block grant [list [list [expr {$spine_middle - $side}] [expr {$grant_y - $side / 2}] \
  [expr {$spine_middle + $side}] [expr {$grant_y + $side / 2}]]] $insts
