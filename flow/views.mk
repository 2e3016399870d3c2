# Hand-off views of both routed levels for the chip's integration
# A level's checks.done is written only once all six of its checks have passed. VIEWS_TILE_RESULTS
# and VIEWS_TOP_RESULTS may name the routed results of another build, which are then only read.

VIEWS_DIR          ?= build/views
VIEWS_TILE_RESULTS ?= $(TILE_RESULTS)
VIEWS_TOP_RESULTS  ?= $(TOP_RESULTS)
VIEWS_CORNERS      := slow typical fast
VIEWS_MODES        := func shift capture
VIEWS_SCRIPT       := flow/scripts/write_views.tcl

VIEWS_TILE := $(VIEWS_DIR)/bira_tile
VIEWS_TOP  := $(VIEWS_DIR)/bira_top

# views_session LEVEL, STEP, LOG, SETTINGS
# The top's sessions read the tile's views from the hand-off folder, so the top's Liberty is
# written with exactly the tile's Liberty that goes out beside it. The views change no layout, so
# they run on NUM_CORES threads like the reports, not on the layout's FLOW_THREADS.
define views_session
	$(call orfs,$(1),$(DONT_USE_PNR),run RUN_SCRIPT=$(abspath $(VIEWS_SCRIPT)) \
	  RUN_LOG_NAME_STEM=views_$(3) BIRA_VIEWS_STEP=$(2) BIRA_VIEWS_DIR=$(abspath $(VIEWS_DIR)/$(1)) \
	  TILE_VIEWS=$(abspath $(VIEWS_TILE)) NUM_CORES=$(NUM_CORES) $(4)) > $(VIEWS_DIR)/$(1)/$(3).log \
	  || { tail -20 $(VIEWS_DIR)/$(1)/$(3).log; exit 1; }
endef

# Layout check
# The GDS must have the level as its one top cell, span the LEF's outline and, at the top, place
# eight tiles whose cell spans the tile's outline, so the tile's layout is merged and not empty.
define VIEWS_GDS_CHECK
import os, re, sys
import klayout.db as db

def size(lef):
    found = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", open(lef).read())
    return tuple(float(value) for value in found.groups())

level = os.environ["BIRA_LEVEL"]
expected_tiles = int(os.environ["BIRA_TILES"])
layout = db.Layout()
layout.read(os.environ["BIRA_GDS"])
tops = layout.top_cells()
top = tops[0]
box = top.dbbox()
outline = size(os.environ["BIRA_LEF"])
problems = []
if len(tops) != 1 or top.name != level:
    problems.append(f"top cells {[cell.name for cell in tops]}")
if (box.left, box.bottom, round(box.right, 3), round(box.top, 3)) != (0, 0) + outline:
    problems.append(f"box {box} against the LEF's {outline[0]} x {outline[1]} um")
tiles = [inst for inst in top.each_inst() if layout.cell(inst.cell_index).name == "bira_tile"]
if len(tiles) != expected_tiles:
    problems.append(f"{len(tiles)} bira_tile instances, {expected_tiles} expected")
if tiles:
    tile_box = layout.cell(tiles[0].cell_index).dbbox()
    tile_outline = size(os.environ["BIRA_TILE_LEF"])
    if (round(tile_box.width(), 3), round(tile_box.height(), 3)) != tile_outline:
        problems.append(f"bira_tile cell box {tile_box} against the tile LEF's {tile_outline}")
verdict = "FAIL" if problems else "PASS"
print(f"VIEWS {verdict} {level} check_gds: top cell {top.name}, {box.width():.3f} x {box.height():.3f} um,"
      f" {len(tiles)} tiles" + "".join(f"; {problem}" for problem in problems))
sys.exit(1 if problems else 0)
endef
export VIEWS_GDS_CHECK

.PHONY: views views-clean
views: $(VIEWS_TILE)/checks.done $(VIEWS_TOP)/checks.done
	@grep -h '^VIEWS ' $(VIEWS_TILE)/check_*.log $(VIEWS_TOP)/check_*.log

views-clean:
	rm -rf $(VIEWS_DIR)

# ---- bira_tile ------------------------------------------------------------

# LEF and Liberty are those that the top was built and signed off with (views-tile).
VIEWS_TILE_ABSTRACT := bira_tile.lef $(foreach corner,$(VIEWS_CORNERS),bira_tile_$(corner).lib)
$(addprefix $(VIEWS_TILE)/,$(VIEWS_TILE_ABSTRACT)) &: $(VIEWS_TILE_RESULTS)/bira_tile_typical.lib
	mkdir -p $(VIEWS_TILE)
	cp $(addprefix $(VIEWS_TILE_RESULTS)/,$(VIEWS_TILE_ABSTRACT)) $(VIEWS_TILE)/

$(VIEWS_TILE)/bira_tile.gds: $(VIEWS_TILE_RESULTS)/6_final.gds
	mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_TILE)/bira_tile.spef $(VIEWS_TILE)/bira_tile.v &: $(VIEWS_TILE_RESULTS)/6_final.gds $(VIEWS_SCRIPT)
	mkdir -p $(VIEWS_TILE)
	$(call views_session,bira_tile,extract,extract,BIRA_VIEWS_ODB=$(abspath $(VIEWS_TILE_RESULTS)/6_final.odb) BIRA_VIEWS_LEF=0)

$(VIEWS_TILE)/bira_tile_%.sdc: $(VIEWS_TILE)/bira_tile.spef constraints/bira_tile/%.sdc
	$(call views_session,bira_tile,sdc,sdc_$*,BIRA_VIEWS_ODB=$(abspath $(VIEWS_TILE_RESULTS)/6_final.odb) \
	  BIRA_VIEWS_MODE=$* BIRA_VIEWS_SDC=$(abspath constraints/bira_tile/$*.sdc) CORNERS="$(VIEWS_CORNERS)")

# ---- bira_top -------------------------------------------------------------

$(VIEWS_TOP)/bira_top.gds: $(VIEWS_TOP_RESULTS)/6_final.gds
	mkdir -p $(dir $@)
	cp $< $@

$(addprefix $(VIEWS_TOP)/bira_top,.spef .v .lef) &: $(VIEWS_TOP_RESULTS)/6_final.gds $(VIEWS_SCRIPT)
	mkdir -p $(VIEWS_TOP)
	$(call views_session,bira_top,extract,extract,BIRA_VIEWS_ODB=$(abspath $(VIEWS_TOP_RESULTS)/6_final.odb) BIRA_VIEWS_LEF=1)

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/bira_top_$(corner).lib) &: $(VIEWS_TOP)/bira_top.spef \
  constraints/bira_top/abstract.sdc $(addprefix $(VIEWS_TILE)/,$(VIEWS_TILE_ABSTRACT))
	for corner in $(VIEWS_CORNERS); do \
	  $(call views_session,bira_top,liberty,liberty_$$corner,BIRA_VIEWS_ODB=$(abspath $(VIEWS_TOP_RESULTS)/6_final.odb) \
	    BIRA_VIEWS_SDC=$(abspath constraints/bira_top/abstract.sdc) CORNERS=$$corner) || exit 1; \
	done

$(VIEWS_TOP)/bira_top_%.sdc: $(VIEWS_TOP)/bira_top.spef constraints/bira_top/%.sdc $(addprefix $(VIEWS_TILE)/,$(VIEWS_TILE_ABSTRACT))
	$(call views_session,bira_top,sdc,sdc_$*,BIRA_VIEWS_ODB=$(abspath $(VIEWS_TOP_RESULTS)/6_final.odb) \
	  BIRA_VIEWS_MODE=$* BIRA_VIEWS_SDC=$(abspath constraints/bira_top/$*.sdc) CORNERS="$(VIEWS_CORNERS)")

# ---- checks ---------------------------------------------------------------

# view_checks LEVEL, TILES (bira_tile instances in the level)
define view_checks
$(VIEWS_DIR)/$(1)/checks.done: $(addprefix $(VIEWS_DIR)/$(1)/$(1),.gds .spef .v .lef \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib) $(foreach mode,$(VIEWS_MODES),_$(mode).sdc)) \
  $(addprefix $(VIEWS_TILE)/,$(VIEWS_TILE_ABSTRACT))
	rm -f $$@ $(VIEWS_DIR)/$(1)/check_*.log
	BIRA_LEVEL=$(1) BIRA_TILES=$(2) BIRA_GDS=$(VIEWS_DIR)/$(1)/$(1).gds BIRA_LEF=$(VIEWS_DIR)/$(1)/$(1).lef \
	  BIRA_TILE_LEF=$(VIEWS_TILE)/bira_tile.lef $$$${PYTHON_EXE:-python3} -c "$$$$VIEWS_GDS_CHECK" \
	  > $(VIEWS_DIR)/$(1)/check_gds.log || { cat $(VIEWS_DIR)/$(1)/check_gds.log; exit 1; }
	$$(call views_session,$(1),check_lef,check_lef,BIRA_VIEWS_MACROS=$(2))
	$$(call views_session,$(1),check_liberty,check_liberty,)
	for mode in $(VIEWS_MODES); do \
	  $$(call views_session,$(1),check_timing,check_timing_$$$$mode,BIRA_VIEWS_MODE=$$$$mode \
	    CORNERS="$(VIEWS_CORNERS)") || exit 1; \
	done
	test $$$$(grep -h '^VIEWS PASS' $(VIEWS_DIR)/$(1)/check_*.log | wc -l) -eq 6
	touch $$@
endef
$(eval $(call view_checks,bira_tile,0))
$(eval $(call view_checks,bira_top,8))
