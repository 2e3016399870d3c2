# bira_tile on OpenROAD-flow-scripts, asap7

BIRA_FLOW    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_ROOT := $(abspath $(BIRA_FLOW)/..)
RTL_DIR      ?= $(PROJECT_ROOT)/rtl

export DESIGN_NAME     = bira_tile
export DESIGN_NICKNAME = bira_tile
export PLATFORM        = asap7

# Design
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
export ABC_CLOCK_PERIOD_IN_PS = 833

# The flow runs on the functional constraints. The shift paths (QN to SI) keep their hold checks
# with scan_en held low, because the scan flop's SI arcs carry no condition.
export SDC_FILE = $(PROJECT_ROOT)/constraints/bira_tile/func.sdc

# Libraries and corners
# Logic is mapped to LVT (the first flavour named), flops become RVT scan flops in the scan
# swap, and SLVT stays available to timing repair.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# The typical corner is read only for the tile's views.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =

# Floorplan
# Die fixed at RTL freeze: 58% utilization of the synthesized area at 1:1.3
export BIRA_DIE         = 84.510 109.890
export BIRA_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL  = $(BIRA_FLOW)/scripts/tile_die.tcl
export FOOTPRINT_TCL      = $(BIRA_FLOW)/scripts/tile_pins.tcl
export POST_FLOORPLAN_TCL = $(BIRA_FLOW)/scripts/scan_swap.tcl
export PDN_TCL            = $(BIRA_FLOW)/scripts/tile_pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# Scan
export BIRA_SCAN_CHAINS = 0 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BIRA_FLOW)/scripts/scan_stitch.tcl

# Placement
# 0.04 above the utilization, a nearly even spread. At 0.10 the fourth route placed the cells at
# 68% over 86% of the core, leaving the corners empty, and the tree and hold buffers (12% more
# area) then went into the occupied part, about 76% locally, where the router's markers were
# densest (run record "Fourth route of both levels"). The even spread had cost 67 ps of setup at
# the tree in the third route, before the compare stage gave the store decision a cycle of its own.
export PLACE_DENSITY_LB_ADDON = 0.04
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Slew and capacitance repaired with 10% to spare: on placement estimates the fifth route's repair
# left 33 pins over the 0.32 ns slew limit once routed (worst 0.331 ns at SS).
export SLEW_MARGIN            = 10
export CAP_MARGIN             = 10
export PRE_RESIZE_TCL         = $(BIRA_FLOW)/scripts/scan_enable_net.tcl
export POST_RESIZE_TCL        = $(BIRA_FLOW)/scripts/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(BIRA_FLOW)/scripts/supply_connect.tcl

# Clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export BIRA_FLOW_SDC          = $(SDC_FILE)
export PRE_CTS_TCL            = $(BIRA_FLOW)/scripts/cts_setup.tcl
# Port registers balanced about the mean arrival of all registers after the tree (cts_repair.tcl,
# port_balance.tcl)
export BIRA_PORT_BALANCE      = 1
# Free registers and gated branches balanced about the same mean first (cts_repair.tcl): the tree
# left the 57 free registers 42.7 ps after it and some gated branches up to 53 ps before it, and
# the free ones launched every failing setup path of the clean rebuild into gated ones.
export BIRA_TREE_BALANCE      = 1
export POST_CTS_TCL           = $(BIRA_FLOW)/scripts/cts_repair.tcl
# Leaf clusters of the stock size left 64 ps of slew at TT on 18 pins of the pair registers' gated
# clocks (limit 60), so leaf clusters are smaller.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}

# Repair margins
# Hold inside a tile reads a few ps worse in flat timing than alone.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN  = 15

# Routing and reports
# The stock repair at global route over every failing endpoint did not converge on the tile. The
# repair on the routed wires (route_repair.tcl) routes every net again, which would double the
# tile's route, so it is off for the tile (ROUTE_REPAIR_bira_tile in the Makefile).
export SKIP_INCREMENTAL_REPAIR = 1
# The router runs until no marker is left, up to 20 passes. The second clean run's four passes
# (101 minutes on 8 threads) ended at 174 markers, and the ECO's route of 26 changed nets then
# re-read every guide and stalled near 1,200 markers (run record "Closure from a clean checkout:
# the tile"), so the markers are left to the stock route's later passes, which visit only them.
export DETAILED_ROUTE_END_ITERATION = 20
# Router passes of the ECO on the routed wires (route_eco.tcl). Its first three route only the
# nets that the ECO cleared; the passes after them rip up nets at markers.
export BIRA_ECO_ROUTE_END_ITERATION = 20
# Port registers later than the mean arrival of all of clk's registers by more than this (ps, with
# the SDC's derates; sign-off reads about 6% more) take their clock one buffer up in the ECO
# (port_late in port_balance.tcl). Sign-off allows 41.65 ps.
export BIRA_ECO_PORT_LATE = 35
export PRE_GLOBAL_ROUTE_TCL = $(BIRA_FLOW)/scripts/grt_layers.tcl
# Free registers and gated branches balanced again on the global routes, and setup and hold
# repaired there, setup with BIRA_GRT_SETUP_MARGIN ps to spare for detailed routing (grt_balance.tcl)
export POST_GLOBAL_ROUTE_TCL = $(BIRA_FLOW)/scripts/grt_balance.tcl
# 35 ps: with 20 the second clean run lost 23 ps from global to detailed route (+18.6 to -4.6 ps)
export BIRA_GRT_SETUP_MARGIN = 35
export BIRA_GRT_SLEW_MARGIN  = 20
export SKIP_REPORT_METRICS = 1
