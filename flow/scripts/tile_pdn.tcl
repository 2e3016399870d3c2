# Tile supply grid
# M1 and M2 rails on every row, M5 straps across them, and M6 straps on top, which are the tile's
# supply pins. The top reaches them from M7, so the tile has no ring.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Strap pitches in rows: M5 and M6 every 16 rows (4.32 um).
# Each M5 strap reaches the M2 rails through a via stack at every rail it crosses, and each stack's
# M3 and M4 pads block four M3 tracks. With M5 every 8 rows (2.16 um) the tile's two-pass route
# ended with 1,767 spacing markers between signal wires and those M3 pads, a quarter of its 7,308
# (run record "Fourth route of both levels"), and its IR drop was 0.127% of the 0.6% that a tile has.
set row_height 0.27
set m5_pitch [expr {16 * $row_height}]
set m6_pitch [expr {16 * $row_height}]

define_pdn_grid -name tile -voltage_domains CORE -pins M6

add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset [expr {$m6_pitch / 4}]

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

