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

# The core reset synchronizer at the middle of the spine
# Its last stage reaches every lane pipe, result buffer and the arbiter, whose valid and ready are
# qualified by the reset within the cycle. Placed freely it sat beside the APB block, and the reset
# crossed the whole spine (about 450 ps of buffers at SS) on the way into the result buffers' clock
# gate enables. The two stages are fixed at the spine's middle before global placement.
set tile_master [[$block findInst u_tile0] getMaster]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set target_x [expr {$core_west + $tile_width + 0.5 * $spine}]
set target_y [expr {$core_south + $band + 2.0 * ($tile_height + $gap)}]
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
