# Top supply grid
# Rails and M5/M6 straps under the band and spine cells, M7 straps across everything, which also
# join the tiles' M6 strap pins, and an M8/M9 mesh for the bumps on a 50 um pitch.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Pitches in rows: M5 and M6 every 16, as in the tile, whose router found markers at the via stacks
# of M5 straps every 8 rows; M7 every 40.
# M8 and M9 carry the bump current sideways. Half of each layer is supply, a VDD and a VSS strap
# every 6.4 um, so that every 16 um bump pad lies over straps of both nets wherever it falls.
set row_height 0.27

define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {16 * $row_height}] \
  -offset [expr {4 * $row_height}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch [expr {16 * $row_height}] \
  -offset [expr {4 * $row_height}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.2 -pitch [expr {40 * $row_height}] \
  -offset [expr {10 * $row_height}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 0.8
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 0.8

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default V6 array breaks the via spacing rule, and so does V8's the wire rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: their M6 strap pins join the M7 straps that cross them.
define_pdn_grid -macro -cells bira_tile -name tiles -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
