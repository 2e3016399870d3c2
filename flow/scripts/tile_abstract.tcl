# Tile views for the top: abstract LEF and the Liberty of the one corner in CORNERS
# Run once a corner, because with both corners loaded every view gets the slow clock-to-output.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(BIRA_ABSTRACT_SOURCE).odb
read_sdc $::env(BIRA_ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted parasitics once the tile is routed. From its global route (5_1_grt) the global route is
# run again in this session with the flow's layers and resources, and its wires give the estimate,
# so that the top can be built while the tile is in detailed routing; before that, placement's.
set source $::env(BIRA_ABSTRACT_SOURCE)
if {[file exists $::env(RESULTS_DIR)/$source.spef]} {
  read_spef $::env(RESULTS_DIR)/$source.spef
} elseif {$source eq "5_1_grt"} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  source [file join [file dirname [info script]] grt_layers.tcl]
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if {[regexp {^[4-6]_} $::env(BIRA_ABSTRACT_SOURCE)]} {
  set_propagated_clock [all_clocks]
}

set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner -library_name bira_tile_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

# The abstract's covers are the bounding box of all of the tile's shapes, which routing widens: the
# third and fourth routes' LEFs differed by up to 48 nm. Two boxes at the die's corners on every
# layer up to M6, made in this session and not saved, make each cover the whole die, so that the
# LEF written before the route equals the routed tile's, and the top's masters stay valid.
set block [ord::get_db_block]
set die [$block getDieArea]
set corners [odb::dbSWire_create [$block findNet VSS] ROUTED]
foreach name {M1 M2 M3 M4 M5 M6} {
  set layer [[ord::get_db_tech] findLayer $name]
  odb::dbSBox_create $corners $layer [$die xMin] [$die yMin] \
    [expr {[$die xMin] + 10}] [expr {[$die yMin] + 10}] STRIPE
  odb::dbSBox_create $corners $layer [expr {[$die xMax] - 10}] [expr {[$die yMax] - 10}] \
    [$die xMax] [$die yMax] STRIPE
}
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
