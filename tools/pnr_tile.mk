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
TILE_HOOKS ?= tools/pnr_tile_hooks.tcl
export TILE_NETLIST TILE_SDC TILE_HOOKS
export TILE_OUT = $(TILE_DIR)

TILE_GRADE_FILES ?=
TILE_COMMON = flow/tile/settings.tcl flow/tile/common.tcl $(TILE_HOOKS) $(TILE_GRADE_FILES)
TILE_LOGS = $(TILE_DIR)/logs
TILE_VIEWS = $(TILE_DIR)/views
TILE_VIEW_STAGE ?= 9_final
TILE_PICTURE ?= runs/wiq_tile.png
TILE_DESIGN = wiq_tile

.PHONY: tile tile-route tile-equiv tile-final tile-gds tile-views tile-early-views tile-check tile-picture tile-early-signoff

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

$(TILE_DIR)/5_cts.def: $(TILE_DIR)/4_groute.def flow/tile/cts.tcl flow/clock_report.tcl
	$(PNR_RUN) -log $(TILE_LOGS)/5_cts.log flow/tile/cts.tcl

$(TILE_DIR)/6_groute.def: $(TILE_DIR)/5_cts.def flow/tile/route_global.tcl
	$(PNR_RUN) -log $(TILE_LOGS)/6_groute.log flow/tile/route_global.tcl

$(TILE_DIR)/7_route.def: $(TILE_DIR)/6_groute.def flow/tile/route.tcl
	$(PNR_RUN) -log $(TILE_LOGS)/7_route.log flow/tile/route.tcl

$(TILE_DIR)/8_eco.def: $(TILE_DIR)/7_route.def flow/tile/eco.tcl
	$(PNR_RUN) -log $(TILE_LOGS)/8_eco.log flow/tile/eco.tcl

$(TILE_DIR)/9_final.def: $(TILE_DIR)/8_eco.def flow/tile/final.tcl flow/clock_report.tcl
	$(PNR_RUN) -log $(TILE_LOGS)/9_final.log flow/tile/final.tcl

# Stream the final layout with the kit's cells
$(TILE_DIR)/$(TILE_DESIGN).gds: $(TILE_DIR)/9_final.def flow/tile/gds.py
	python3 flow/tile/gds.py $< $@ > $(TILE_LOGS)/gds.log 2>&1 || { cat $(TILE_LOGS)/gds.log; rm -f $@; exit 1; }
	@cat $(TILE_LOGS)/gds.log

# Prove the routed netlist, before fill, against the RTL
tile-equiv: $(TILE_DIR)/8_eco.def
	$(TILE_LOCK) tools/eqcheck/run_tile.sh $(TILE_DIR)/8_eco.v build/synth/wiq_tile/stages

tile-route: $(TILE_DIR)/8_eco.def
tile-final: $(TILE_DIR)/9_final.def
tile-gds: $(TILE_DIR)/$(TILE_DESIGN).gds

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
