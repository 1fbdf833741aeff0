# Top level layout with laypnr

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

TOP_PNR ?= laypnr
TOP_PNR_THREADS ?= 4
TOP_PNR_RUN = $(TOP_PNR) -threads $(TOP_PNR_THREADS) -no_init -exit

TOP_DIR ?= build/top
TOP_NETLIST ?= build/synth/wiq_top/synth.v
TILE_VIEWS ?= build/tile/views
TOP_HOOKS ?= tools/pnr_top_hooks.tcl
export TOP_NETLIST TILE_VIEWS TOP_HOOKS
export TOP_RESULTS = $(TOP_DIR)

TOP_SETTINGS = flow/top/config.tcl flow/top/load.tcl $(TOP_HOOKS)
TOP_LOGS = $(TOP_DIR)/logs
TOP_PICTURE ?= runs/wiq_top_placed.png

.PHONY: top top-place top-check top-picture top-pin-order top-early-signoff

top: $(TOP_DIR)/5_groute.def

top-place: $(TOP_DIR)/4_place.def

# Stages, each from the database of the one before
$(TOP_DIR)/1_floorplan.def: $(TOP_NETLIST) $(TILE_VIEWS)/wiq_tile.lef $(TOP_SETTINGS) \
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

top-picture: $(TOP_DIR)/4_place.def
	@mkdir -p $(dir $(TOP_PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=4_place PICTURE_FILE=$(abspath $(TOP_PICTURE)) \
	  openroad -no_init -no_splash -threads $(TOP_PNR_THREADS) -exit flow/top/picture.tcl

top-early-signoff: $(TOP_DIR)/4_place.def
	signoff run signoff/wiq_top.toml -j $(TOP_PNR_THREADS) --early $< --out build/early_top_pd
