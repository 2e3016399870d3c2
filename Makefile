# Mortar-BIRA

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

FLOW_HOME  ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
# Every stage that changes the layout runs on this many threads, whatever the machine or the command
# line says, because placement, routing and repair give other results at other counts.
override FLOW_THREADS := 8
# Threads of the simulations and reports, which give the same results at any count
NUM_CORES  ?= 8
RTL_DIR    ?= rtl
RTL_FILES  := $(wildcard $(RTL_DIR)/*.v)

# Synthesis follows the RTL's content, not its timestamps, which checkouts renew.
RTL_STAMP := $(FLOW_BUILD)/rtl.sha1
$(RTL_STAMP): FORCE
	@mkdir -p $(dir $@)
	@sha1sum $(sort $(RTL_FILES)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# Physical implementation (OpenROAD-flow-scripts)
# ---------------------------------------------------------------------------

# Cells kept out of the netlist. The platform's list is replaced on the command line, because its
# config.mk overwrites a design's. DFFHQx4 has no scan twin. Synthesis maps logic to LVT alone;
# later stages may also use SLVT for repair but never RVT, which is kept for flops and clock buffers.
DONT_USE_COMMON := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
DONT_USE_SYNTH  := $(DONT_USE_COMMON) *_ASAP7_75t_R *_ASAP7_75t_SL
DONT_USE_PNR    := $(DONT_USE_COMMON) *_ASAP7_75t_R
# The tree is built from RVT buffers. Its step's own repair bars RVT again (cts_repair.tcl).
DONT_USE_CTS    := $(DONT_USE_COMMON)

# orfs LEVEL, DONT_USE, TARGETS
# Stages after synthesis run by their do- targets, so that the dependencies are this file's alone
# and an RTL edit in the middle of a run does not restart it from synthesis.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
	WORK_HOME=$(abspath $(FLOW_BUILD)/$(1)) \
	TILE_VIEWS=$(abspath $(TILE_RESULTS)) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(2)" \
	$(3)

results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
reports = $(FLOW_BUILD)/$(1)/reports/asap7/$(1)/base

COMMON_PLACE_HOOKS := $(addprefix flow/scripts/,scan_stitch.tcl scan_enable_net.tcl place_repair.tcl tile_latency.tcl supply_connect.tcl)
CHECK_SCRIPTS := scripts/check_floorplan.tcl flow/scripts/place_timing.tcl flow/scripts/check_place.tcl

# Placement reports and checks of a level: setup timing after global and detailed placement, the
# floorplan and scan targets, and every constraint file on the placed database (names matched,
# endpoints constrained, supply connected). Any failure stops make.
# place_checks LEVEL, SDC files, STAGES (the first is timed alone, the last is checked)
define place_checks
	for stage in $(3); do \
	  $(call orfs,$(1),$(DONT_USE_PNR),run RUN_SCRIPT=$(abspath flow/scripts/place_timing.tcl) \
	    RUN_LOG_NAME_STEM=$${stage}_timing BIRA_STAGE=$$stage) || exit 1; \
	done
	$(call orfs,$(1),$(DONT_USE_PNR),run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) \
	  RUN_LOG_NAME_STEM=3_floorplan_check BIRA_CHECK_DB=$(lastword $(3)))
	for sdc in $(2); do \
	  $(call orfs,$(1),$(DONT_USE_PNR),run RUN_SCRIPT=$(abspath flow/scripts/check_place.tcl) \
	    RUN_LOG_NAME_STEM=3_check_$$(basename $$sdc .sdc) BIRA_CHECK_SDC=$(abspath $$sdc) \
	    BIRA_CHECK_DB=$(lastword $(3))) || exit 1; \
	done
endef

# Stage stamps
# A stage runs again when the content of its scripts or of its settings in the level's config.mk
# changes, not when a checkout renews their dates.
# stage_stamp LEVEL, STAGE, FILES, SETTINGS (a grep pattern over the level's config.mk)
stamp = $(FLOW_BUILD)/stamps/$(1)-$(2).sha1
define stage_stamp
$(call stamp,$(1),$(2)): FORCE
	@mkdir -p $$(dir $$@)
	@{ cat $(3) /dev/null; grep -E '$(4)' flow/$(1)/config.mk; } | sha1sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

SYNTH_SETTINGS     := ^export (DESIGN|VERILOG|SYNTH|ABC|ADDER|ASAP7_USE_VT|CORNER |SDC_FILE|ADDITIONAL)
FLOORPLAN_SETTINGS := ^export (BIRA_(UTIL|ASPECT|CORE|TILE|DIE)|.*FLOORPLAN|FOOTPRINT|PDN|MACRO|.*ROUTING_LAYER)
PLACE_SETTINGS     := ^export (.*PLACE|GPL|.*RESIZE|BIRA_SCAN|SLEW_MARGIN|CAP_MARGIN)
CTS_SETTINGS       := ^export (.*CTS|BIRA_FLOW_SDC|.*SLACK_MARGIN|BIRA_HOLD_BUFFER_PERCENT|BIRA_PORT_BALANCE|BIRA_TREE_BALANCE|BIRA_REPAIR_HOLD)
REPAIR_SETTINGS    := ^export (.*CTS|BIRA_FLOW_SDC|.*SLACK_MARGIN|BIRA_HOLD_BUFFER_PERCENT|BIRA_PORT_BALANCE|BIRA_REPAIR_HOLD|BIRA_ECO)
ROUTE_SETTINGS     := ^export (.*ROUTE|.*ROUTING|.*FILL|SKIP_INCREMENTAL_REPAIR|BIRA_GRT)
CTS_HOOKS          := $(addprefix flow/scripts/,cts_setup.tcl cts_repair.tcl shift_hold.tcl clock_slew.tcl timing_view.tcl port_balance.tcl)
TOP_CTS_HOOKS      := $(CTS_HOOKS) $(addprefix flow/scripts/,tile_balance.tcl tile_latency.tcl)

# Timing repair on the routed database (route_repair.tcl), by level. It routes every net again, so
# it doubles detailed routing, and neither level uses it now.
ROUTE_REPAIR_bira_top  ?= 0
ROUTE_REPAIR_bira_tile ?= 0
# The last slew, setup and hold misses are mended by an ECO on the routed wires instead
# (route_eco.tcl), which routes only the nets whose pins changed. The top repairs hold in scan
# shift as well, where the staggered group clocks meet at its tiles' scan ports. Each mode's ECO
# extracts, repairs and routes the changed nets, then routes on while markers remain. A mode that is
# clean when its repair starts changes nothing.
ROUTE_ECO_bira_top  ?= 1
ROUTE_ECO_bira_tile ?= 1
ECO_MODES_bira_top  ?= func shift
ECO_MODES_bira_tile ?= func
# ECO rounds run until one in which every mode is clean and changes nothing (flow/scripts/route_eco.tcl
# writes each mode's status). A round that changes nothing while a mode is open stops make, and so
# does a mode still open after the last round. Every ECO step rewrites 5_route.odb, so the rule's
# target is 5_route.done, touched once the rounds end clean: a run stopped in its third ECO step
# had left a 5_route.odb with 1,269 router markers that make took as finished.
ECO_ROUNDS := 4
# Ahead of the ECO, the clock buffers and gates above late port registers go from RVT to SLVT on the
# routed wires (flow/scripts/port_vt.tcl), where every register below them is a port register. On
# the fourth clean run's routed top, 369 port registers lay beyond the ECO's 35 ps of the mean of
# all registers; port_late moved 365 of them one buffer up and left the latest at +44.5 ps, and a
# timing session with 46 such cells changed left 2 beyond it (run record "Closure from a clean
# checkout: the interleaved regions"). The tile's port registers lie within 13 ps.
PORT_VT_bira_top  ?= 1
PORT_VT_bira_tile ?= 0

# Repair on the global routes at one corner alone (flow/scripts/grt_corner_repair.tcl), hold at FF
# and then setup at SS, after the repair of grt_balance.tcl with both corners loaded. Sign-off times
# a corner at a time, and the top's port budgets count from another register at each: on the top's
# global routes hold at FF alone went from -2.6 to +14.0 ps and setup at SS alone from +6.0 to
# +23.8 ps (run record "The top routed at its fixed outline"). The route target is 5_1_grt.done,
# touched once every session of the step has written its database.
GRT_CORNER_REPAIR_bira_top  ?= 1
GRT_CORNER_REPAIR_bira_tile ?= 0

# Routing to GDS of a level: global route, detailed route with fill cells, timing repair on the
# routed database (route_repair.tcl), final report and GDS. Each step starts from the database
# that the one before it saved.
# route_rules LEVEL
define route_rules
$(call results,$(1))/4_cts.odb: $(call results,$(1))/3_place.odb $(call stamp,$(1),cts)
	$$(call orfs,$(1),$$(DONT_USE_CTS),clean_cts)
	$$(call orfs,$(1),$$(DONT_USE_CTS),do-cts)
	$$(call orfs,$(1),$$(DONT_USE_PNR),run RUN_SCRIPT=$(abspath flow/scripts/shift_hold.tcl) \
	  RUN_LOG_NAME_STEM=4_2_shift_hold BIRA_SHIFT_SDC=$(abspath constraints/$(1)/shift.sdc))

$(call results,$(1))/5_1_grt.done: $(call results,$(1))/4_cts.odb $(call stamp,$(1),route)
	rm -f $(call results,$(1))/5_*
	$$(call orfs,$(1),$$(DONT_USE_PNR),do-5_1_grt)
ifeq ($(GRT_CORNER_REPAIR_$(1)),1)
	for corner in fast slow; do \
	  $$(call orfs,$(1),$$(DONT_USE_PNR),run RUN_SCRIPT=$(abspath flow/scripts/grt_corner_repair.tcl) \
	    RUN_LOG_NAME_STEM=5_1_grt_$$$$corner CORNERS=$$$$corner) || exit 1; \
	done
	for corner in fast slow; do \
	  $$(call orfs,$(1),$$(DONT_USE_PNR),run RUN_SCRIPT=$(abspath flow/scripts/grt_corner_repair.tcl) \
	    RUN_LOG_NAME_STEM=5_1_grt_shift_$$$$corner CORNERS=$$$$corner BIRA_GRT_REPAIR_MODE=shift \
	    BIRA_SHIFT_SDC=$(abspath constraints/$(1)/shift.sdc)) || exit 1; \
	done
endif
	touch $$@

$(call results,$(1))/5_3_fillcell.odb: $(call results,$(1))/5_1_grt.done
	$$(call orfs,$(1),$$(DONT_USE_PNR),do-5_2_route do-5_3_fillcell)

$(call results,$(1))/5_route.done: $(call results,$(1))/5_3_fillcell.odb $(call stamp,$(1),repair)
	rm -f $$@
ifeq ($(ROUTE_REPAIR_$(1)),1)
	for mode in func shift; do \
	  $$(call orfs,$(1),$$(DONT_USE_PNR),run RUN_SCRIPT=$(abspath flow/scripts/route_repair.tcl) \
	    RUN_LOG_NAME_STEM=5_4_route_repair_$$$$mode BIRA_REPAIR_MODE=$$$$mode \
	    BIRA_SHIFT_SDC=$(abspath constraints/$(1)/shift.sdc)) || exit 1; \
	done
else
	$$(call orfs,$(1),$$(DONT_USE_PNR),do-5_route do-5_route.sdc)
endif
ifeq ($(PORT_VT_$(1)),1)
	$$(call orfs,$(1),$$(DONT_USE_PNR),run RUN_SCRIPT=$(abspath flow/scripts/route_eco.tcl) \
	  RUN_LOG_NAME_STEM=5_4_port_vt_extract BIRA_ECO_MODE=func BIRA_ECO_STEP=extract)
	$$(call orfs,$(1),$$(DONT_USE_PNR),run RUN_SCRIPT=$(abspath flow/scripts/port_vt.tcl) \
	  RUN_LOG_NAME_STEM=5_4_port_vt)
endif
ifeq ($(ROUTE_ECO_$(1)),1)
	for round in $$$$(seq $(ECO_ROUNDS)); do \
	  rm -f $(call results,$(1))/5_route_eco_*.status; \
	  for mode in $(ECO_MODES_$(1)); do \
	    for step in extract repair route; do \
	      $$(call orfs,$(1),$$(DONT_USE_PNR),run RUN_SCRIPT=$(abspath flow/scripts/route_eco.tcl) \
	        RUN_LOG_NAME_STEM=5_5_route_eco_$$$${round}_$$$${mode}_$$$$step BIRA_ECO_MODE=$$$$mode BIRA_ECO_STEP=$$$$step \
	        BIRA_SHIFT_SDC=$(abspath constraints/$(1)/shift.sdc)) || exit 1; \
	    done; \
	  done; \
	  cat $(call results,$(1))/5_route_eco_*.status | sed "s/^/ECO round $$$$round: /"; \
	  awk '$$$$1 != "clean" || $$$$3 != 0 { open = 1 } END { exit open }' $(call results,$(1))/5_route_eco_*.status && break; \
	  if awk '$$$$3 != 0 { changed = 1 } END { exit changed }' $(call results,$(1))/5_route_eco_*.status; then \
	    echo "ECO: round $$$$round changed nothing and left a mode open"; exit 1; \
	  fi; \
	  if [ $$$$round = $(ECO_ROUNDS) ]; then echo "ECO: still open after $(ECO_ROUNDS) rounds"; exit 1; fi; \
	done
endif
	touch $$@

$(call results,$(1))/6_final.gds: $(call results,$(1))/5_route.done
	$$(call orfs,$(1),$$(DONT_USE_PNR),do-finish)
	$$(call orfs,$(1),$$(DONT_USE_PNR),do-gds)
endef

# ---- bira_tile ------------------------------------------------------------

TILE_RESULTS := $(call results,bira_tile)
TILE_REPORTS := $(call reports,bira_tile)
TILE_SDC     := $(addprefix constraints/bira_tile/,func.sdc shift.sdc capture.sdc)

$(eval $(call stage_stamp,bira_tile,synth,constraints/bira_tile/func.sdc,$(SYNTH_SETTINGS)))
$(eval $(call stage_stamp,bira_tile,floorplan,$(addprefix flow/scripts/,tile_die.tcl tile_pins.tcl scan_swap.tcl tile_pdn.tcl),$(FLOORPLAN_SETTINGS)))
$(eval $(call stage_stamp,bira_tile,place,$(COMMON_PLACE_HOOKS),$(PLACE_SETTINGS)))
$(eval $(call stage_stamp,bira_tile,cts,$(CTS_HOOKS),$(CTS_SETTINGS)))
$(eval $(call stage_stamp,bira_tile,route,$(addprefix flow/scripts/,grt_layers.tcl grt_balance.tcl port_balance.tcl),$(ROUTE_SETTINGS)))
$(eval $(call stage_stamp,bira_tile,repair,flow/scripts/route_repair.tcl flow/scripts/route_eco.tcl flow/scripts/port_balance.tcl flow/scripts/timing_view.tcl,$(REPAIR_SETTINGS)))

.PHONY: synth-tile floorplan-tile gp-tile place-tile image-tile abstract-tile cts-tile grt-tile route-tile final-tile views-tile
synth-tile: $(TILE_REPORTS)/synth_cells_by_unit.rpt
floorplan-tile: $(TILE_RESULTS)/2_floorplan.odb
place-tile: $(TILE_REPORTS)/synth_cells_by_unit.rpt $(TILE_REPORTS)/3_checks.done
gp-tile: $(TILE_REPORTS)/synth_cells_by_unit.rpt $(TILE_REPORTS)/3_gp_checks.done
image-tile: $(TILE_REPORTS)/3_place.png
abstract-tile: $(TILE_RESULTS)/bira_tile.lef
cts-tile: $(TILE_RESULTS)/4_cts.odb
grt-tile: $(TILE_RESULTS)/5_1_grt.done
route-tile: $(TILE_RESULTS)/5_route.done
final-tile: $(TILE_RESULTS)/6_final.gds
views-tile: $(TILE_RESULTS)/bira_tile_typical.lib

$(TILE_RESULTS)/1_synth.odb: $(RTL_STAMP) $(call stamp,bira_tile,synth)
	$(call orfs,bira_tile,$(DONT_USE_SYNTH),clean_synth)
	$(call orfs,bira_tile,$(DONT_USE_SYNTH),synth)

$(TILE_REPORTS)/synth_cells_by_unit.rpt: $(TILE_RESULTS)/1_synth.odb flow/scripts/cell_report.tcl
	$(call orfs,bira_tile,$(DONT_USE_PNR),run RUN_SCRIPT=$(abspath flow/scripts/cell_report.tcl) RUN_LOG_NAME_STEM=1_cells)

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(call stamp,bira_tile,floorplan)
	$(call orfs,bira_tile,$(DONT_USE_PNR),clean_floorplan)
	$(call orfs,bira_tile,$(DONT_USE_PNR),do-floorplan)

$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_RESULTS)/2_floorplan.odb $(call stamp,bira_tile,place)
	$(call orfs,bira_tile,$(DONT_USE_PNR),clean_place)
	$(call orfs,bira_tile,$(DONT_USE_PNR),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/3_3_place_gp.odb
	$(call orfs,bira_tile,$(DONT_USE_PNR),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

$(TILE_REPORTS)/3_checks.done: $(TILE_RESULTS)/3_place.odb $(TILE_SDC) $(CHECK_SCRIPTS)
	$(call place_checks,bira_tile,$(TILE_SDC),3_3_place_gp 3_place)
	touch $@

$(TILE_REPORTS)/3_gp_checks.done: $(TILE_RESULTS)/3_3_place_gp.odb $(TILE_SDC) $(CHECK_SCRIPTS)
	$(call place_checks,bira_tile,$(TILE_SDC),3_3_place_gp)
	touch $@

$(TILE_REPORTS)/3_place.png: $(TILE_RESULTS)/3_place.odb flow/scripts/place_image.tcl flow/scripts/place_image.py
	RESULTS_DIR=$(TILE_RESULTS) BIRA_IMAGE_BOXES=$(TILE_REPORTS)/3_place_boxes.txt \
	  BIRA_IMAGE_UNITS="g_analyzer* u_engine* u_dispatch* u_input_stage* u_result_stage*" \
	  openroad -exit -no_init -threads 1 flow/scripts/place_image.tcl
	$${PYTHON_EXE:-python3} flow/scripts/place_image.py $(TILE_REPORTS)/3_place_boxes.txt $@

$(eval $(call route_rules,bira_tile))

# The tile's views for the top: LEF, and Liberty written one corner a session from the clocks
# alone (constraints/bira_tile/abstract.sdc), because with several corners loaded every view gets
# the slow clock-to-output. abstract-tile writes slow and fast from placement for an early top;
# views-tile writes all three corners from the routed tile.
define tile_views
	for corner in $(2); do \
	  $(call orfs,bira_tile,$(DONT_USE_PNR),run RUN_SCRIPT=$(abspath flow/scripts/tile_abstract.tcl) \
	    RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner BIRA_ABSTRACT_SOURCE=$(1) \
	    BIRA_ABSTRACT_SDC=$(abspath constraints/bira_tile/abstract.sdc)) || exit 1; \
	done
endef

TILE_ABSTRACT_SOURCE ?= 3_place
$(TILE_RESULTS)/bira_tile.lef: $(TILE_RESULTS)/$(TILE_ABSTRACT_SOURCE).odb constraints/bira_tile/abstract.sdc flow/scripts/tile_abstract.tcl
	$(call tile_views,$(TILE_ABSTRACT_SOURCE),slow typical fast)

$(TILE_RESULTS)/bira_tile_typical.lib: $(TILE_RESULTS)/6_final.gds constraints/bira_tile/abstract.sdc flow/scripts/tile_abstract.tcl
	$(call tile_views,6_final,slow typical fast)

# ---- bira_top -------------------------------------------------------------

TOP_RESULTS := $(call results,bira_top)
TOP_REPORTS := $(call reports,bira_top)
TOP_SDC     := $(addprefix constraints/bira_top/,func.sdc shift.sdc capture.sdc)

$(eval $(call stage_stamp,bira_top,synth,constraints/bira_top/flow.sdc constraints/bira_top/func.sdc,$(SYNTH_SETTINGS)))
$(eval $(call stage_stamp,bira_top,floorplan,$(addprefix flow/scripts/,top_die.tcl top_pins.tcl top_tiles.tcl scan_swap.tcl top_pdn.tcl),$(FLOORPLAN_SETTINGS)))
$(eval $(call stage_stamp,bira_top,place,$(COMMON_PLACE_HOOKS) $(addprefix flow/scripts/,top_release_regions.tcl top_region_cells.tcl top_place_repair.tcl),$(PLACE_SETTINGS)))
$(eval $(call stage_stamp,bira_top,cts,$(TOP_CTS_HOOKS),$(CTS_SETTINGS)))
$(eval $(call stage_stamp,bira_top,route,$(addprefix flow/scripts/,grt_layers.tcl grt_balance.tcl grt_corner_repair.tcl port_balance.tcl),$(ROUTE_SETTINGS)))
$(eval $(call stage_stamp,bira_top,repair,flow/scripts/route_repair.tcl flow/scripts/route_eco.tcl flow/scripts/port_balance.tcl flow/scripts/timing_view.tcl flow/scripts/port_vt.tcl,$(REPAIR_SETTINGS)))

.PHONY: synth-top floorplan-top place-top image-top cts-top grt-top route-top final-top
synth-top: $(TOP_RESULTS)/1_synth.odb
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP_REPORTS)/3_checks.done
image-top: $(TOP_REPORTS)/3_place.png
cts-top: $(TOP_RESULTS)/4_cts.odb
grt-top: $(TOP_RESULTS)/5_1_grt.done
route-top: $(TOP_RESULTS)/5_route.done
final-top: $(TOP_RESULTS)/6_final.gds

# The top reads the tile's views, which come from placement (abstract-tile) until the tile is
# routed. TOP_TILE_VIEWS names the file that the top's synthesis waits for.
TOP_TILE_VIEWS ?= $(TILE_RESULTS)/bira_tile.lef

$(TOP_RESULTS)/1_synth.odb: $(RTL_STAMP) $(call stamp,bira_top,synth) $(TOP_TILE_VIEWS)
	$(call orfs,bira_top,$(DONT_USE_SYNTH),clean_synth)
	$(call orfs,bira_top,$(DONT_USE_SYNTH),synth)

# The tiles are placed by the floorplan step's own hook, so the stock macro placer is skipped.
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(call stamp,bira_top,floorplan)
	$(call orfs,bira_top,$(DONT_USE_PNR),clean_floorplan)
	$(call orfs,bira_top,$(DONT_USE_PNR),do-2_1_floorplan)
	cp $(TOP_RESULTS)/2_1_floorplan.odb $(TOP_RESULTS)/2_2_floorplan_macro.odb
	$(call orfs,bira_top,$(DONT_USE_PNR),do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb $(call stamp,bira_top,place)
	$(call orfs,bira_top,$(DONT_USE_PNR),clean_place)
	$(call orfs,bira_top,$(DONT_USE_PNR),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	$(call orfs,bira_top,$(DONT_USE_PNR),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

$(TOP_REPORTS)/3_checks.done: $(TOP_RESULTS)/3_place.odb $(TOP_SDC) $(CHECK_SCRIPTS)
	$(call place_checks,bira_top,$(TOP_SDC),3_3_place_gp 3_place)
	touch $@

$(TOP_REPORTS)/3_gp_checks.done: $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_SDC) $(CHECK_SCRIPTS)
	$(call place_checks,bira_top,$(TOP_SDC),3_3_place_gp)
	touch $@

$(TOP_REPORTS)/3_place.png: $(TOP_RESULTS)/3_place.odb flow/scripts/place_image.tcl flow/scripts/place_image.py
	RESULTS_DIR=$(TOP_RESULTS) BIRA_IMAGE_BOXES=$(TOP_REPORTS)/3_place_boxes.txt \
	  BIRA_IMAGE_UNITS="u_lane_pipe* u_counters* u_apb_regs* u_result_buffer* u_result_arbiter* u_test_ctrl*" \
	  openroad -exit -no_init -threads 1 flow/scripts/place_image.tcl
	$${PYTHON_EXE:-python3} flow/scripts/place_image.py $(TOP_REPORTS)/3_place_boxes.txt $@

$(eval $(call route_rules,bira_top))

# The tree balance and the hold repair read the tile's views, so the top's tree is built again
# whenever they change (the routed tile's views give 75 ps more insertion than its tree's).
$(TOP_RESULTS)/4_cts.odb: $(TILE_RESULTS)/bira_tile_slow.lib $(TILE_RESULTS)/bira_tile_fast.lib

# ---- both levels ----------------------------------------------------------

# Vectorless power estimate of a placed level for both workloads, to size the supply straps
TYPICAL_LIBS := $(sort $(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/*_,LVT_TT_nldm_* RVT_TT_nldm_* SLVT_TT_nldm_*)))
# power_estimate LEVEL, extra Liberty
define power_estimate
	rm -f $(call reports,$(1))/power_estimate*.rpt
	for workload in func shift; do \
	  BIRA_POWER_WORKLOAD=$$workload BIRA_POWER_LIBS="$(TYPICAL_LIBS) $(2)" \
	  BIRA_POWER_DB=$(call results,$(1))/3_place.odb BIRA_POWER_SDC=constraints/$(1)/$$workload.sdc \
	  BIRA_POWER_REPORT=$(call reports,$(1))/power_estimate.rpt FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -threads 2 flow/scripts/power_estimate.tcl > $(call reports,$(1))/power_estimate_$$workload.log || exit 1; \
	done
	cat $(call reports,$(1))/power_estimate.rpt
endef

.PHONY: power-estimate
power-estimate: $(TILE_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.odb
	$(call power_estimate,bira_tile)
	$(call power_estimate,bira_top,$(TILE_RESULTS)/bira_tile_typical.lib)

# ---- scan protocol, bumps and sign-off ------------------------------------

# The STIL protocol is committed. It is written from both levels' chain reports by scripts/gen_stil.py.
STIL := dft/bira_top.stil
.PHONY: stil scan-sim bumps flat-timing slvt signoff signoff-tile signoff-top
stil: $(TILE_REPORTS)/3_checks.done $(TOP_REPORTS)/3_checks.done scripts/gen_stil.py rtl/bira_top.v
	mkdir -p $(dir $(STIL))
	python3 scripts/gen_stil.py $(TILE_REPORTS)/scan_chains.rpt $(TOP_REPORTS)/scan_chains.rpt $(STIL)

# Netlists of the routed levels without fill, tap and decap cells, for the scan shift simulation
SCAN_BUILD := build/scan_sim
define scan_netlist
$(SCAN_BUILD)/$(1).v: $(call results,$(1))/6_final.gds tests/scan/write_netlist.tcl
	mkdir -p $$(dir $$@)
	BIRA_ODB=$(call results,$(1))/6_final.odb BIRA_NETLIST=$$@ \
	  openroad -exit -no_init -threads 1 tests/scan/write_netlist.tcl > $$@.log
endef
$(eval $(call scan_netlist,bira_tile))
$(eval $(call scan_netlist,bira_top))

scan-sim: $(SCAN_BUILD)/bira_top.v $(SCAN_BUILD)/bira_tile.v $(STIL)
	python3 scripts/scan_sim.py $(STIL) $(SCAN_BUILD)/bira_top.v $(SCAN_BUILD)/bira_tile.v \
	  --work $(SCAN_BUILD)/run --jobs $(NUM_CORES)

# The top's bumps: the checkerboard of the floorplan over the routed top's M9 straps. The map and
# the [power.sources] fragment that sign-off reads are committed and checked against the layout.
BUMP_STRAPS := build/bumps/bira_top_straps.txt
$(BUMP_STRAPS): $(TOP_RESULTS)/6_final.gds scripts/dump_straps.tcl
	mkdir -p $(dir $@)
	STRAPS_DB=$(TOP_RESULTS)/6_final.odb STRAPS_OUT=$@ openroad -exit -no_init -threads 1 scripts/dump_straps.tcl > $@.log

bumps: $(BUMP_STRAPS) scripts/bumps.py
	python3 scripts/bumps.py check --straps $(BUMP_STRAPS) --map signoff/bira_top_bumps.csv \
	  --sources signoff/bira_top_sources.toml

# Sign-off of both levels in every mode, for the functional workload and for random-fill shift
SIGNOFF_JOBS ?= 4
# Both workloads run, and the target fails unless each reads SIGNOFF PASS.
signoff-tile: $(TILE_RESULTS)/bira_tile_typical.lib
	status=0; \
	for options in "" "-D workload=shift -D power_mode=shift"; do \
	  signoff run signoff/bira_tile.toml -j $(SIGNOFF_JOBS) $$options | tee /dev/stderr | \
	    grep '^SIGNOFF PASS' > /dev/null || status=1; \
	done; \
	exit $$status

signoff-top: $(TOP_RESULTS)/6_final.gds
	status=0; \
	for options in "" "-D workload=shift -D power_mode=shift"; do \
	  signoff run signoff/bira_top.toml -j $(SIGNOFF_JOBS) $$options | tee /dev/stderr | \
	    grep '^SIGNOFF PASS' > /dev/null || status=1; \
	done; \
	exit $$status

flat-timing:
	scripts/flat_timing.sh --jobs $(SIGNOFF_JOBS)

# Static IR drop of both levels summed for each workload and rail, at 1.25 times the power, against
# 3%, and the drop maps of the four sign-off runs (runs/ir)
SIGNOFF_RUNS := bira_tile-workload bira_tile-shift bira_top-workload bira_top-shift
.PHONY: ir-budget ir-maps
ir-budget:
	python3 scripts/ir_budget.py

ir-maps:
	for run in $(SIGNOFF_RUNS); do \
	  python3 scripts/ir_map.py build/signoff/$$run runs/ir/$$run.png || exit 1; \
	done

slvt:
	python3 scripts/check_slvt.py --tile build/signoff/bira_tile-workload/layout/final.v \
	  --top build/signoff/bira_top-workload/layout/final.v

# Everything from a clean checkout: both levels to GDS, the command at both levels, then the
# project's own scripts. Every part runs, and the closing count says which failed.
signoff:
	scripts/signoff.sh

# Hand-off views of both levels (build/views)
include flow/views.mk

.PHONY: place
place: place-tile place-top

# ---------------------------------------------------------------------------
# Verification
# ---------------------------------------------------------------------------

REGIONS ?= 2

.PHONY: test cases test-model fourstate
test:
	scripts/test.sh

cases:
	python3 -m model.gen_cases --regions $(REGIONS)

test-model:
	python3 -m pytest -q -p no:cacheprovider tests/model

fourstate:
	scripts/fourstate.sh

