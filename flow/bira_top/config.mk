# bira_top on OpenROAD-flow-scripts, asap7, with eight hardened bira_tile blocks

BIRA_FLOW    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_ROOT := $(abspath $(BIRA_FLOW)/..)
RTL_DIR      ?= $(PROJECT_ROOT)/rtl
export TILE_VIEWS ?= $(PROJECT_ROOT)/build/flow/bira_tile/results/asap7/bira_tile/base

export DESIGN_NAME     = bira_top
export DESIGN_NICKNAME = bira_top
export PLATFORM        = asap7

# Design
# The tiles are black boxes here and come in as their abstract (LEF and Liberty).
export VERILOG_FILES    = $(sort $(wildcard $(RTL_DIR)/*.v))
export SYNTH_BLACKBOXES = bira_tile
export ABC_CLOCK_PERIOD_IN_PS = 833
export SDC_FILE = $(PROJECT_ROOT)/constraints/bira_top/flow.sdc
export BIRA_FUNC_SDC = $(PROJECT_ROOT)/constraints/bira_top/func.sdc

# Libraries and corners
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(TILE_VIEWS)/bira_tile.lef
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/bira_tile_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/bira_tile_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_VIEWS)/bira_tile_typical.lib
# The tile's layout is merged into the top's GDS.
export ADDITIONAL_GDS  = $(TILE_VIEWS)/6_final.gds

# Synthesis
# Every module keeps its hierarchy: the size estimate that selects modules has no cost for the
# black-box tiles, and flattening would merge the lanes' equal registers.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE =
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE     =

# Floorplan
# The outline is fixed from RTL freeze. top_die.tcl gives the spine and the band what is left of it
# once the tiles, the channels and the margins are placed (see there).
export BIRA_FLOORPLAN_DIE = 193.86 476.55
# Margin as in the tile. The channels carry neither cells nor wires, since every tile pin faces the
# spine, so they are kept to 8 rows and the rest of the height goes to the band.
export BIRA_CORE_MARGIN = 1.08
export BIRA_TILE_GAP    = 2.16
# The band's cells at most at this utilization
export BIRA_UTILIZATION = 0.50
export PRE_FLOORPLAN_TCL  = $(BIRA_FLOW)/scripts/top_die.tcl
export FOOTPRINT_TCL      = $(BIRA_FLOW)/scripts/top_pins.tcl
export POST_FLOORPLAN_TCL = $(BIRA_FLOW)/scripts/top_tiles.tcl
export PDN_TCL            = $(BIRA_FLOW)/scripts/top_pdn.tcl
export MACRO_PLACE_HALO   = 1 1
# Rows stop half a gap from each tile's north and south edges, so the channels between the tiles
# of a column hold no cells. The spine keeps its rows to within 1 um of the tiles.
export MACRO_ROWS_HALO_X  = 1
export MACRO_ROWS_HALO_Y  = 1.08

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Scan
export BIRA_SCAN_CHAINS = 16 17
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BIRA_FLOW)/scripts/scan_stitch.tcl

# Placement
# The band's units and the spine's stages are placed in regions of their own (top_tiles.tcl), whose
# cells leave the free ones a density bound of 5%. The addon keeps the free cells at the 25% of
# the placements before the regions.
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Timing-driven global placement keeps the buffers of its own repair (3,509 at an overflow of
# 0.63) by default. They join no region, so the placer keeps them out of every region: 246 of the
# counters' buffers went to the spine's first rows above the band, and global route overflowed
# 159 times at the spine's foot. With 0 the placer's repair stays virtual, and the resize step
# places the buffers beside their nets, inside the regions that top_region_cells.tcl gives them
# (global route without overflow, run record "The top at its fixed outline").
export GPL_KEEP_OVERFLOW      = 0
# Slew and capacitance repaired with 10% to spare: one pin of the fourth route ended at 24.0 fF
# (at most 23.04) after the repair on the routed wires.
export SLEW_MARGIN            = 10
export CAP_MARGIN             = 10
export PRE_RESIZE_TCL         = $(BIRA_FLOW)/scripts/scan_enable_net.tcl
export POST_RESIZE_TCL        = $(BIRA_FLOW)/scripts/top_place_repair.tcl
# Global placement leaves a few cells over the tiles; legalization may carry them a tile's width.
export DETAIL_PLACEMENT_ARGS  = -max_displacement {90 30}
export PRE_DETAIL_PLACE_TCL   = $(BIRA_FLOW)/scripts/top_region_cells.tcl
export POST_DETAIL_PLACE_TCL  = $(BIRA_FLOW)/scripts/top_release_regions.tcl

# Clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export BIRA_FLOW_SDC          = $(SDC_FILE)
export PRE_CTS_TCL            = $(BIRA_FLOW)/scripts/cts_setup.tcl
export POST_CTS_TCL           = $(BIRA_FLOW)/scripts/tile_balance.tcl
# The tiles' insertion is added by tile_balance.tcl instead of the tree builder.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
  -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}

# Repair margins
# Flat timing of the fourth route read hold from the spine into u_tile3 at -9.9 ps and from the
# tile resets into u_tile4 at -19.0 ps (SS), where sign-off with the tiles' views read +3.8 ps at
# worst: hold gets 15 ps after the tree and on the routed wires.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN  = 15
export BIRA_REPAIR_HOLD_MARGIN = 15
export BIRA_HOLD_BUFFER_PERCENT = 40
# Port registers are balanced about their own mean after the tree (tile_balance.tcl). On the routed
# wires, those beyond 35 ps of the mean of all registers first get SLVT clock cells above them
# (port_vt.tcl, PORT_VT_bira_top in the Makefile), and any still late then move one clock buffer up
# (port_late in port_balance.tcl), where the ECO also judges them. Sign-off allows 41.65 ps. On the global
# routes (BIRA_GRT_PORT_LATE in grt_balance.tcl) the moves left the resizer's parasitics
# inconsistent, and its repair stopped on EST-0104.
export BIRA_ECO_PORT_LATE = 35

# Routing and reports
# Timing is repaired once on the routed wires (route_eco.tcl) instead of at global route,
# where the stock repair over every failing endpoint did not converge on the tile.
export SKIP_INCREMENTAL_REPAIR = 1
# The router runs until no marker is left, up to 20 passes: six passes left 7 markers on the
# top's routes at its fixed outline (run record "The top routed at its fixed outline"), and an
# ECO's route re-reads every guide.
export DETAILED_ROUTE_END_ITERATION = 20
# Router passes of the ECO on the routed wires (route_eco.tcl). Its first three route only the
# nets that the ECO cleared; the passes after them rip up nets at markers.
export BIRA_ECO_ROUTE_END_ITERATION = 20
export PRE_GLOBAL_ROUTE_TCL = $(BIRA_FLOW)/scripts/grt_layers.tcl
# Setup and hold repaired on the global routes (grt_balance.tcl, then grt_corner_repair.tcl a
# corner at a time), setup with 50 ps to spare. With 30 the repair at SS alone reached +23.0 ps and
# the detailed routes read -10.8 ps (run t5 on the working build's tile views, record "The top
# routed at its fixed outline"): the wire of the result buffers' read path along the spine, ten
# buffers long, was 50 ps slower on its extraction than on its global routes.
export POST_GLOBAL_ROUTE_TCL = $(BIRA_FLOW)/scripts/grt_balance.tcl
export BIRA_GRT_SETUP_MARGIN = 50
# Slew and capacitance repaired again on the global routes with 20% to spare (grt_balance.tcl)
export BIRA_GRT_SLEW_MARGIN  = 20
# Shift hold repaired on the global routes too, a corner at a time (grt_corner_repair.tcl), with
# 30 ps to spare at the tiles' scan inputs: their long wires up the spine read 15.6 ps less hold
# routed than on their global routes (u_tile6/scan_in[1] at FF, +14.8 to -0.8 ps in the third
# clean run), and their shift setup has more than 80 ps.
export BIRA_GRT_TILE_SCAN_HOLD_MARGIN = 30
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(BIRA_FLOW)/scripts/final_rc.tcl
