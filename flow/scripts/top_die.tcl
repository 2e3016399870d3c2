# Top die at its fixed outline
# Two columns of four tiles with the spine between them, over a band along the south edge.

eliminate_dead_logic

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bira_tile"} { lappend tiles $inst }
}
if {[llength $tiles] != 8} {
  error "[llength $tiles] bira_tile instances, 8 planned"
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Die on the site and row grids, at or just below the fixed outline
lassign $::env(BIRA_FLOORPLAN_DIE) outline_width outline_height
set die_width [snap_down $outline_width $site_width]
set die_height [snap_down $outline_height $row_height]
set margin $::env(BIRA_CORE_MARGIN)
set gap $::env(BIRA_TILE_GAP)

# Spine: the die's width less two tiles and the margins
set core_width [snap_down [expr {$die_width - 2 * $margin}] $site_width]
set spine [expr {$core_width - 2 * $tile_width}]

# Band: the height left under the tiles. Rows stop half a gap from every tile's north and south
# edges, so the band loses that half gap under the south row of tiles as well as the three
# channels.
set core_height [snap_down [expr {$die_height - 2 * $margin}] $row_height]
set band [expr {$core_height - 4 * $tile_height - 3.5 * $gap}]
set band [snap_down $band $row_height]

# The band holds every top cell but the result buffers, which sit in the spine. Flops count as
# their scan twins. Below the planned utilization the band is too small for this die.
set band_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match {u_result_buffer*} [$inst getName]]} continue
  if {[regsub {^DFFHQN(x[0-9]+)_ASAP7_75t_[A-Z]+$} [$master getName] {SDFH\1_ASAP7_75t_R} scan_name]} {
    set master [$db findMaster $scan_name]
  }
  set band_area [expr {$band_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set band_use [expr {$band_area / ($band * $core_width)}]
if {$band <= 0 || $band_use > $::env(BIRA_UTILIZATION)} {
  error [format "band of %.3f um holds %.1f um2 of cells at %.0f%%, %.0f%% planned at most" \
    $band $band_area [expr {100 * $band_use}] [expr {100 * $::env(BIRA_UTILIZATION)}]]
}

# Spine use: every tile's signal pins routed up it on the vertical layers M3, M5 and M7
set tile_pins 0
foreach mterm [$tile_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} { incr tile_pins }
}
set tracks_per_um 0.0
foreach name {M3 M5 M7} {
  set layer [[ord::get_db_tech] findLayer $name]
  set tracks_per_um [expr {$tracks_per_um + double($dbu) / [$layer getPitch]}]
}
set spine_use [expr {[llength $tiles] * $tile_pins / ($spine * $tracks_per_um)}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(BIRA_SPINE) $spine
set ::env(BIRA_BAND) $band

puts [format "Top: die %.3f x %.3f um (%.1f um2), core margin %.3f um, tile gap %.3f um" \
  $die_width $die_height [expr {$die_width * $die_height}] $margin $gap]
puts [format "Top: tile %.3f x %.3f um, spine %.3f um (%d pins a tile, %.0f%% of its vertical tracks)" \
  $tile_width $tile_height $spine $tile_pins [expr {100 * $spine_use}]]
puts [format "Top: band %.3f um (%.1f um2 of cells, %.0f%% of it)" $band $band_area [expr {100 * $band_use}]]
