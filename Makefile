# Mortar-BIRA

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

FLOW_HOME  ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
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

# orfs LEVEL, DONT_USE, TARGETS
# Stages after synthesis run by their do- targets, so that the dependencies are this file's alone
# and an RTL edit in the middle of a run does not restart it from synthesis.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
	WORK_HOME=$(abspath $(FLOW_BUILD)/$(1)) \
	TILE_VIEWS=$(abspath $(TILE_RESULTS)) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(2)" \
	$(3)

results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
reports = $(FLOW_BUILD)/$(1)/reports/asap7/$(1)/base

COMMON_PLACE_HOOKS := $(addprefix flow/scripts/,scan_stitch.tcl scan_enable_net.tcl place_repair.tcl supply_connect.tcl)
CHECK_SCRIPTS := scripts/check_floorplan.tcl flow/scripts/place_timing.tcl flow/scripts/check_place.tcl

# Placement reports and checks of a level: setup timing after global and detailed placement, the
# floorplan and scan targets, and every constraint file on the placed database (names matched,
# endpoints constrained, supply connected). Any failure stops make.
# place_checks LEVEL, SDC files
define place_checks
	for stage in 3_3_place_gp 3_place; do \
	  $(call orfs,$(1),$(DONT_USE_PNR),run RUN_SCRIPT=$(abspath flow/scripts/place_timing.tcl) \
	    RUN_LOG_NAME_STEM=$${stage}_timing BIRA_STAGE=$$stage) || exit 1; \
	done
	$(call orfs,$(1),$(DONT_USE_PNR),run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) \
	  RUN_LOG_NAME_STEM=3_floorplan_check)
	for sdc in $(2); do \
	  $(call orfs,$(1),$(DONT_USE_PNR),run RUN_SCRIPT=$(abspath flow/scripts/check_place.tcl) \
	    RUN_LOG_NAME_STEM=3_check_$$(basename $$sdc .sdc) BIRA_CHECK_SDC=$(abspath $$sdc)) || exit 1; \
	done
endef

# ---- bira_tile ------------------------------------------------------------

TILE_RESULTS := $(call results,bira_tile)
TILE_REPORTS := $(call reports,bira_tile)
TILE_SDC     := $(addprefix constraints/bira_tile/,func.sdc shift.sdc capture.sdc)
TILE_FLOORPLAN_HOOKS := flow/bira_tile/config.mk \
	$(addprefix flow/scripts/,tile_die.tcl tile_pins.tcl scan_swap.tcl tile_pdn.tcl)

.PHONY: synth-tile floorplan-tile place-tile image-tile abstract-tile
synth-tile: $(TILE_REPORTS)/synth_cells_by_unit.rpt
floorplan-tile: $(TILE_RESULTS)/2_floorplan.odb
place-tile: $(TILE_REPORTS)/synth_cells_by_unit.rpt $(TILE_REPORTS)/3_checks.done
image-tile: $(TILE_REPORTS)/3_place.png
abstract-tile: $(TILE_RESULTS)/bira_tile.lef

$(TILE_RESULTS)/1_synth.odb: $(RTL_STAMP) constraints/bira_tile/func.sdc flow/bira_tile/config.mk
	$(call orfs,bira_tile,$(DONT_USE_SYNTH),clean_synth)
	$(call orfs,bira_tile,$(DONT_USE_SYNTH),synth)

$(TILE_REPORTS)/synth_cells_by_unit.rpt: $(TILE_RESULTS)/1_synth.odb flow/scripts/cell_report.tcl
	$(call orfs,bira_tile,$(DONT_USE_PNR),run RUN_SCRIPT=$(abspath flow/scripts/cell_report.tcl) RUN_LOG_NAME_STEM=1_cells)

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(TILE_FLOORPLAN_HOOKS)
	$(call orfs,bira_tile,$(DONT_USE_PNR),clean_floorplan)
	$(call orfs,bira_tile,$(DONT_USE_PNR),do-floorplan)

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb $(COMMON_PLACE_HOOKS)
	$(call orfs,bira_tile,$(DONT_USE_PNR),clean_place)
	$(call orfs,bira_tile,$(DONT_USE_PNR),do-place)

$(TILE_REPORTS)/3_checks.done: $(TILE_RESULTS)/3_place.odb $(TILE_SDC) $(CHECK_SCRIPTS)
	$(call place_checks,bira_tile,$(TILE_SDC))
	touch $@

$(TILE_REPORTS)/3_place.png: $(TILE_RESULTS)/3_place.odb flow/scripts/place_image.tcl flow/scripts/place_image.py
	RESULTS_DIR=$(TILE_RESULTS) BIRA_IMAGE_BOXES=$(TILE_REPORTS)/3_place_boxes.txt \
	  BIRA_IMAGE_UNITS="g_analyzer* u_engine* u_dispatch* u_input_stage* u_result_stage*" \
	  openroad -exit -no_init -threads 1 flow/scripts/place_image.tcl
	$${PYTHON_EXE:-python3} flow/scripts/place_image.py $(TILE_REPORTS)/3_place_boxes.txt $@

# The tile's abstract for the top: LEF, and Liberty written one corner a session from the clocks
# alone (constraints/bira_tile/abstract.sdc). Until the tile is routed, it comes from placement.
TILE_ABSTRACT_SOURCE ?= 3_place
$(TILE_RESULTS)/bira_tile.lef: $(TILE_RESULTS)/$(TILE_ABSTRACT_SOURCE).odb constraints/bira_tile/abstract.sdc \
		flow/scripts/tile_abstract.tcl
	for corner in slow fast; do \
	  $(call orfs,bira_tile,$(DONT_USE_PNR),run RUN_SCRIPT=$(abspath flow/scripts/tile_abstract.tcl) \
	    RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner BIRA_ABSTRACT_SOURCE=$(TILE_ABSTRACT_SOURCE) \
	    BIRA_ABSTRACT_SDC=$(abspath constraints/bira_tile/abstract.sdc)) || exit 1; \
	done

# ---- bira_top -------------------------------------------------------------

TOP_RESULTS := $(call results,bira_top)
TOP_REPORTS := $(call reports,bira_top)
TOP_SDC     := $(addprefix constraints/bira_top/,func.sdc shift.sdc capture.sdc)
TOP_FLOORPLAN_HOOKS := flow/bira_top/config.mk \
	$(addprefix flow/scripts/,top_die.tcl top_pins.tcl top_tiles.tcl scan_swap.tcl top_pdn.tcl)

.PHONY: synth-top floorplan-top place-top image-top
synth-top: $(TOP_RESULTS)/1_synth.odb
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP_REPORTS)/3_checks.done
image-top: $(TOP_REPORTS)/3_place.png

$(TOP_RESULTS)/1_synth.odb: $(RTL_STAMP) constraints/bira_top/func.sdc flow/bira_top/config.mk $(TILE_RESULTS)/bira_tile.lef
	$(call orfs,bira_top,$(DONT_USE_SYNTH),clean_synth)
	$(call orfs,bira_top,$(DONT_USE_SYNTH),synth)

# The tiles are placed by the floorplan step's own hook, so the stock macro placer is skipped.
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_FLOORPLAN_HOOKS)
	$(call orfs,bira_top,$(DONT_USE_PNR),clean_floorplan)
	$(call orfs,bira_top,$(DONT_USE_PNR),do-2_1_floorplan)
	cp $(TOP_RESULTS)/2_1_floorplan.odb $(TOP_RESULTS)/2_2_floorplan_macro.odb
	$(call orfs,bira_top,$(DONT_USE_PNR),do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(COMMON_PLACE_HOOKS)
	$(call orfs,bira_top,$(DONT_USE_PNR),clean_place)
	$(call orfs,bira_top,$(DONT_USE_PNR),do-place)

$(TOP_REPORTS)/3_checks.done: $(TOP_RESULTS)/3_place.odb $(TOP_SDC) $(CHECK_SCRIPTS)
	$(call place_checks,bira_top,$(TOP_SDC))
	touch $@

$(TOP_REPORTS)/3_place.png: $(TOP_RESULTS)/3_place.odb flow/scripts/place_image.tcl flow/scripts/place_image.py
	RESULTS_DIR=$(TOP_RESULTS) BIRA_IMAGE_BOXES=$(TOP_REPORTS)/3_place_boxes.txt \
	  BIRA_IMAGE_UNITS="u_lane_pipe* u_counters* u_apb_regs* u_result_buffer* u_result_arbiter* u_test_ctrl*" \
	  openroad -exit -no_init -threads 1 flow/scripts/place_image.tcl
	$${PYTHON_EXE:-python3} flow/scripts/place_image.py $(TOP_REPORTS)/3_place_boxes.txt $@

# ---- both levels ----------------------------------------------------------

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

