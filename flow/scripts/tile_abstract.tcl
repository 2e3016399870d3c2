# Tile views for the top: abstract LEF and the Liberty of the one corner in CORNERS
# Run once a corner, because with both corners loaded every view gets the slow clock-to-output.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(BIRA_ABSTRACT_SOURCE).odb
read_sdc $::env(BIRA_ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Placement parasitics until the tile is routed, propagated clocks once it has a tree
if {[file exists $::env(RESULTS_DIR)/$::env(BIRA_ABSTRACT_SOURCE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(BIRA_ABSTRACT_SOURCE).spef
} else {
  estimate_parasitics -placement
}
if {[regexp {^[4-6]_} $::env(BIRA_ABSTRACT_SOURCE)]} {
  set_propagated_clock [all_clocks]
}

set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner -library_name bira_tile_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
