# Tile die and core

# Dead logic goes first, as the stock floorplan step would remove it anyway.
eliminate_dead_logic

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each flop is counted at the area of the scan flop that replaces it after the floorplan.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regsub {^DFFHQN(x[0-9]+)_ASAP7_75t_[A-Z]+$} $name {SDFH\1_ASAP7_75t_R} scan_name]} {
    set master [[ord::get_db] findMaster $scan_name]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The die is fixed at RTL freeze (BIRA_DIE, width and height in um), where the synthesized area at
# 58% utilization and 1:1.3 gave it. The core is the die less the margin all round, snapped to
# whole sites and rows.
lassign $::env(BIRA_DIE) die_width die_height
set margin $::env(BIRA_CORE_MARGIN)
set core_width [expr {round(($die_width - 2 * $margin) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2 * $margin) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts [format "Tile cell area %.1f um2 (scan flops counted), core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]
puts [format "Tile utilization %.2f%%, aspect 1:%.4f" \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}] [expr {$die_height / $die_width}]]
