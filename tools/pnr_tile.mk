# Bank tile layout with laypnr

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

PNR ?= laypnr
PNR_THREADS ?= 8
PNR_EFFORT ?= normal
TILE_DIR ?= build/tile

# Every job here takes 8 threads, so each waits for the lock before it starts, under make -j too
TILE_LOCK = flock $(TILE_DIR)/.jobs.lock
PNR_RUN = $(TILE_LOCK) $(PNR) -threads $(PNR_THREADS) -effort $(PNR_EFFORT) -no_init -exit

TILE_NETLIST ?= build/synth/wiq_tile/synth.v
TILE_SDC ?= constraints/wiq_tile_func.sdc
export TILE_NETLIST TILE_SDC
export TILE_OUT = $(TILE_DIR)

TILE_COMMON = flow/tile/settings.tcl flow/tile/common.tcl
TILE_LOGS = $(TILE_DIR)/logs
TILE_VIEWS = $(TILE_DIR)/views
TILE_VIEW_STAGE ?= 3_stitched
TILE_PICTURE ?= runs/wiq_tile_placed.png

.PHONY: tile tile-views tile-early-views tile-check tile-picture tile-early-signoff

tile: $(TILE_DIR)/4_groute.def

# Stages, each from the database of the one before
$(TILE_DIR)/1_floorplan.def: $(TILE_NETLIST) $(wildcard constraints/wiq_tile_*.sdc) $(TILE_COMMON) \
    flow/tile/floorplan.tcl flow/tile/pins.tcl flow/tile/power_grid.tcl flow/common/scan_swap.tcl
	@mkdir -p $(TILE_LOGS)
	$(PNR_RUN) -log $(TILE_LOGS)/1_floorplan.log flow/tile/floorplan.tcl

$(TILE_DIR)/2_place.def: $(TILE_DIR)/1_floorplan.def flow/tile/place.tcl
	$(PNR_RUN) -log $(TILE_LOGS)/2_place.log flow/tile/place.tcl

$(TILE_DIR)/3_stitched.def: $(TILE_DIR)/2_place.def flow/tile/stitch.tcl flow/common/scan_stitch.tcl
	$(PNR_RUN) -log $(TILE_LOGS)/3_stitched.log flow/tile/stitch.tcl

$(TILE_DIR)/4_groute.def: $(TILE_DIR)/3_stitched.def flow/tile/groute.tcl
	$(PNR_RUN) -log $(TILE_LOGS)/4_groute.log flow/tile/groute.tcl

# Views for the top, one corner a session, in turn
$(TILE_VIEWS)/wiq_tile_ss.lib: $(TILE_DIR)/$(TILE_VIEW_STAGE).def flow/tile/views.tcl
	VIEW_STAGE=$(TILE_VIEW_STAGE) VIEW_CORNER=ss $(PNR_RUN) -log $(TILE_LOGS)/views_ss.log flow/tile/views.tcl

$(TILE_VIEWS)/wiq_tile_tt.lib: $(TILE_VIEWS)/wiq_tile_ss.lib
	VIEW_STAGE=$(TILE_VIEW_STAGE) VIEW_CORNER=tt $(PNR_RUN) -log $(TILE_LOGS)/views_tt.log flow/tile/views.tcl

$(TILE_VIEWS)/wiq_tile_ff.lib: $(TILE_VIEWS)/wiq_tile_tt.lib
	VIEW_STAGE=$(TILE_VIEW_STAGE) VIEW_CORNER=ff $(PNR_RUN) -log $(TILE_LOGS)/views_ff.log flow/tile/views.tcl

tile-views: $(TILE_VIEWS)/wiq_tile_ff.lib

# Abstract alone from the floorplan, so that the top can start
tile-early-views: $(TILE_DIR)/1_floorplan.def
	VIEW_STAGE=1_floorplan VIEW_CORNER=ss $(PNR_RUN) -log $(TILE_LOGS)/views_early.log flow/tile/views.tcl

tile-check: $(TILE_DIR)/$(TILE_VIEW_STAGE).def
	python3 flow/check_layout.py $<

tile-picture: $(TILE_DIR)/$(TILE_VIEW_STAGE).def
	@mkdir -p $(dir $(TILE_PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(TILE_PICTURE) \
	  $(TILE_LOCK) openroad -no_init -no_splash -threads $(PNR_THREADS) -exit flow/tile/picture.tcl

tile-early-signoff: $(TILE_DIR)/$(TILE_VIEW_STAGE).def
	$(TILE_LOCK) signoff run signoff/wiq_tile.toml -j $(PNR_THREADS) --early $< --out build/early_tile_pd
