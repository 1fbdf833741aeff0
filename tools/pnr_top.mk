# Top level layout with laypnr

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

TOP_PNR ?= laypnr
TOP_PNR_THREADS ?= 4
TOP_PNR_RUN = $(TOP_PNR) -threads $(TOP_PNR_THREADS) -no_init -exit

TOP_DIR ?= build/top
TOP_NETLIST ?= build/synth/wiq_top/synth.v
TILE_VIEWS ?= build/tile/views
TILE_GDS ?= build/tile/wiq_tile.gds
TOP_HOOKS ?= tools/pnr_top_hooks.tcl
TILE_LEF = $(TOP_DIR)/tile/wiq_tile.lef
export TOP_NETLIST TILE_VIEWS TOP_HOOKS TILE_LEF
export TOP_RESULTS = $(TOP_DIR)

TOP_GRADE_FILES ?=
TOP_SETTINGS = flow/top/config.tcl flow/top/load.tcl $(TOP_HOOKS) $(TOP_GRADE_FILES)
TOP_LOGS = $(TOP_DIR)/logs
TOP_PICTURE ?= runs/wiq_top_placed.png
TOP_ROUTED_PICTURE ?= runs/wiq_top.png
TOP_TILE_LIBS = $(foreach corner,ss ff,$(TILE_VIEWS)/wiq_tile_$(corner).lib)
TOP_SIGNOFF_JOBS ?= 8
TOP_SIGNOFF_OUT ?= build/signoff_top

.PHONY: top top-place top-check top-picture top-pin-order top-early-signoff top-tile-shares top-wakeup-lvt
.PHONY: top-cts top-route top-final top-gds top-views top-route-check top-route-picture top-signoff top-signoff-timing

top: $(TOP_DIR)/5_groute.def

top-place: $(TOP_DIR)/4_place.def

# Open the tiles' pins in a run-time copy of their abstract, which covers them
$(TILE_LEF): $(TILE_VIEWS)/wiq_tile.lef $(TILE_GDS) flow/top/tile_abstract.py
	@mkdir -p $(dir $@)
	python3 flow/top/tile_abstract.py $(TILE_VIEWS)/wiq_tile.lef $(TILE_GDS) $@

# Stages, each from the database of the one before
$(TOP_DIR)/1_floorplan.def: $(TOP_NETLIST) $(TILE_LEF) $(TOP_SETTINGS) \
    flow/top/floorplan.tcl flow/common/scan_swap.tcl
	@mkdir -p $(TOP_LOGS)
	$(TOP_PNR_RUN) -log $(TOP_LOGS)/1_floorplan.log flow/top/floorplan.tcl

$(TOP_DIR)/2_pdn.def: $(TOP_DIR)/1_floorplan.def flow/top/pdn.tcl
	$(TOP_PNR_RUN) -log $(TOP_LOGS)/2_pdn.log flow/top/pdn.tcl

$(TOP_DIR)/3_pins.def: $(TOP_DIR)/2_pdn.def flow/top/pins.tcl
	$(TOP_PNR_RUN) -log $(TOP_LOGS)/3_pins.log flow/top/pins.tcl

$(TOP_DIR)/4_place.def: $(TOP_DIR)/3_pins.def $(TILE_VIEWS)/wiq_tile_ss.lib $(wildcard constraints/wiq_top_*.sdc) \
    flow/top/place.tcl flow/common/scan_stitch.tcl
	$(TOP_PNR_RUN) -log $(TOP_LOGS)/4_place.log flow/top/place.tcl

$(TOP_DIR)/5_groute.def: $(TOP_DIR)/4_place.def flow/top/groute.tcl
	$(TOP_PNR_RUN) -log $(TOP_LOGS)/5_groute.log flow/top/groute.tcl

top-check: $(TOP_DIR)/5_groute.def
	python3 flow/check_layout.py $< --level top --settings flow/top/config.tcl --limits signoff/wiq_top.limits.toml

top-pin-order: $(TOP_DIR)/3_pins.def
	python3 flow/top/pin_order.py $< -o doc/pin_order.rst

# Measure the tile budgets that the placed top needs
top-tile-shares: $(TOP_DIR)/4_place.def
	$(TOP_PNR_RUN) -log $(TOP_LOGS)/tile_shares.log flow/top/tile_shares.tcl > /dev/null
	cat $(TOP_DIR)/4_place_tile_shares.rpt

# Time the placed top's wakeup paths with their SLVT cells swapped to LVT
top-wakeup-lvt: $(TOP_DIR)/4_place.def
	$(TOP_PNR_RUN) -log $(TOP_LOGS)/wakeup_lvt.log flow/top/wakeup_lvt.tcl > /dev/null
	grep '^wakeup_lvt:' $(TOP_LOGS)/wakeup_lvt.log

top-picture: $(TOP_DIR)/4_place.def
	@mkdir -p $(dir $(TOP_PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=4_place PICTURE_FILE=$(abspath $(TOP_PICTURE)) \
	  openroad -no_init -no_splash -threads $(TOP_PNR_THREADS) -exit flow/top/picture.tcl

top-early-signoff: $(TOP_DIR)/4_place.def
	signoff run signoff/wiq_top.toml -j $(TOP_PNR_THREADS) --early $< --out build/early_top_pd

# Back half: trees, routing, ECO and the final layout
$(TOP_DIR)/6_cts.def: $(TOP_DIR)/5_groute.def $(TOP_TILE_LIBS) flow/top/cts.tcl flow/clock_report.tcl
	$(TOP_PNR_RUN) -log $(TOP_LOGS)/6_cts.log flow/top/cts.tcl

$(TOP_DIR)/7_groute.def: $(TOP_DIR)/6_cts.def flow/top/route_global.tcl
	$(TOP_PNR_RUN) -log $(TOP_LOGS)/7_groute.log flow/top/route_global.tcl

$(TOP_DIR)/8_route.def: $(TOP_DIR)/7_groute.def flow/top/route.tcl
	$(TOP_PNR_RUN) -log $(TOP_LOGS)/8_route.log flow/top/route.tcl

$(TOP_DIR)/9_eco.def: $(TOP_DIR)/8_route.def flow/top/eco.tcl
	$(TOP_PNR_RUN) -log $(TOP_LOGS)/9_eco.log flow/top/eco.tcl

$(TOP_DIR)/10_final.def: $(TOP_DIR)/9_eco.def flow/top/final.tcl
	$(TOP_PNR_RUN) -log $(TOP_LOGS)/10_final.log flow/top/final.tcl

top-cts: $(TOP_DIR)/6_cts.def
top-route: $(TOP_DIR)/9_eco.def
top-final: $(TOP_DIR)/10_final.def

# Stream the final layout with the kit's cells and the tile's GDS where it exists
$(TOP_DIR)/wiq_top.gds: $(TOP_DIR)/10_final.def $(wildcard $(TILE_GDS)) flow/top/gds.py
	python3 flow/top/gds.py $< $@ --tile-lef $(TILE_LEF) \
	  $(if $(wildcard $(TILE_GDS)),--tile-gds $(TILE_GDS)) > $(TOP_LOGS)/gds.log 2>&1 \
	  || { cat $(TOP_LOGS)/gds.log; rm -f $@; exit 1; }
	@cat $(TOP_LOGS)/gds.log

top-gds: $(TOP_DIR)/wiq_top.gds

# Views for the core, one corner a session, in turn
$(TOP_DIR)/views/wiq_top_ss.lib: $(TOP_DIR)/10_final.def flow/top/views.tcl flow/top/open_pins.py
	VIEW_CORNER=ss $(TOP_PNR_RUN) -log $(TOP_LOGS)/views_ss.log flow/top/views.tcl
	python3 flow/top/open_pins.py $(TOP_DIR)/views/wiq_top_blocked.lef $(TOP_DIR)/views/wiq_top.lef

$(TOP_DIR)/views/wiq_top_tt.lib: $(TOP_DIR)/views/wiq_top_ss.lib $(TILE_VIEWS)/wiq_tile_tt.lib
	VIEW_CORNER=tt $(TOP_PNR_RUN) -log $(TOP_LOGS)/views_tt.log flow/top/views.tcl

$(TOP_DIR)/views/wiq_top_ff.lib: $(TOP_DIR)/views/wiq_top_tt.lib
	VIEW_CORNER=ff $(TOP_PNR_RUN) -log $(TOP_LOGS)/views_ff.log flow/top/views.tcl

top-views: $(TOP_DIR)/views/wiq_top_ff.lib

top-route-check: $(TOP_DIR)/10_final.def
	python3 flow/check_layout.py $< --level top --settings flow/top/config.tcl --limits signoff/wiq_top.limits.toml

top-route-picture: $(TOP_DIR)/10_final.def
	@mkdir -p $(dir $(TOP_ROUTED_PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=10_final PICTURE_FILE=$(abspath $(TOP_ROUTED_PICTURE)) \
	  openroad -no_init -no_splash -threads $(TOP_PNR_THREADS) -exit flow/top/picture.tcl

# Sign-off of the final layout; the timing groups alone take minutes, the whole run much longer
top-signoff: $(TOP_DIR)/10_final.def $(TOP_DIR)/wiq_top.gds
	signoff run signoff/wiq_top.toml -j $(TOP_SIGNOFF_JOBS) --out $(TOP_SIGNOFF_OUT)

top-signoff-timing: $(TOP_DIR)/10_final.def
	signoff run signoff/wiq_top.toml -j $(TOP_SIGNOFF_JOBS) --only slack,electrical,clocks,parasitics,corners --out $(TOP_SIGNOFF_OUT)
