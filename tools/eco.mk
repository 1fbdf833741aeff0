# ECO 1 on release 1.0 with gatesyn and laypnr

ECO1_GATESYN ?= gatesyn
ECO1_SYNTH = $(ECO1)/synth/wiq_top

.PHONY: eco1-synth

# Synthesize the patched copy with the frozen synthesis script, run from the copy's root
$(ECO1_SYNTH)/synth.v: $(STAMPS)/eco1_rtl tools/synth.tcl | $(ECO1_SRC)/.applied
	@mkdir -p $(@D)
	@echo "synthesis: patched wiq_top"
	@cd $(ECO1_SRC) && $(ECO1_GATESYN) $(CURDIR)/tools/synth.tcl top $(abspath $(@D)) > $(abspath $(@D))/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^synth: .*kit cells' $(@D)/synth.log

eco1-synth: $(ECO1_SYNTH)/synth.v

# Layout of the ECO on the frozen top, in a folder of its own under the frozen stage names, so
# that the final stage, the GDS and the views of release 1.0 run on it unchanged
ECO1_TOP = $(ECO1)/top
ECO1_REGISTERS = 'u_group_alloc.cred_hold_q$$_SDFF_PP1_'
ECO1_RUN = TOP_RESULTS=$(abspath $(ECO1_TOP)) $(TOP_PNR_RUN)

.PHONY: eco1-cone eco1-layout eco1-final eco1-gds eco1-views eco

$(ECO1_TOP)/eco1_cone.json: $(ECO1_SYNTH)/synth.v $(TOP_DIR)/10_final.def scripts/eco_cone.py
	@mkdir -p $(ECO1_TOP)/logs
	python3 scripts/eco_cone.py --patched $(ECO1_SYNTH)/synth.v --layout $(TOP_DIR)/10_final.v \
	  --libs $(FLOW_HOME)/platforms/asap7/lib/NLDM --register $(ECO1_REGISTERS) --out $@

$(ECO1_TOP)/9_eco.def: $(ECO1_TOP)/eco1_cone.json $(TOP_DIR)/10_final.def $(TOP_SETTINGS) flow/eco/eco1.tcl
	$(ECO1_RUN) -log $(ECO1_TOP)/logs/9_eco.log flow/eco/eco1.tcl

$(ECO1_TOP)/10_final.def: $(ECO1_TOP)/9_eco.def flow/top/final.tcl
	cp $(TOP_DIR)/power_sources.toml $(ECO1_TOP)/power_sources.toml
	$(ECO1_RUN) -log $(ECO1_TOP)/logs/10_final.log flow/top/final.tcl

eco1-cone: $(ECO1_TOP)/eco1_cone.json
eco1-layout: $(ECO1_TOP)/9_eco.def
eco1-final: $(ECO1_TOP)/10_final.def

# Stream the patched top with the tile's GDS of release 1.0
$(ECO1_TOP)/wiq_top.gds: $(ECO1_TOP)/10_final.def $(TILE_GDS) flow/top/gds.py
	python3 flow/top/gds.py $< $@ --tile-lef $(TILE_LEF) --tile-gds $(TILE_GDS) > $(ECO1_TOP)/logs/gds.log 2>&1 \
	  || { cat $(ECO1_TOP)/logs/gds.log; rm -f $@; exit 1; }
	@tail -3 $(ECO1_TOP)/logs/gds.log

# Views of the patched top, one corner a session, in turn
$(ECO1_TOP)/views/wiq_top_ss.lib: $(ECO1_TOP)/10_final.def flow/top/views.tcl flow/top/open_pins.py
	VIEW_CORNER=ss $(ECO1_RUN) -log $(ECO1_TOP)/logs/views_ss.log flow/top/views.tcl
	python3 flow/top/open_pins.py $(ECO1_TOP)/views/wiq_top_blocked.lef $(ECO1_TOP)/views/wiq_top.lef

$(ECO1_TOP)/views/wiq_top_tt.lib: $(ECO1_TOP)/views/wiq_top_ss.lib $(TILE_VIEWS)/wiq_tile_tt.lib
	VIEW_CORNER=tt $(ECO1_RUN) -log $(ECO1_TOP)/logs/views_tt.log flow/top/views.tcl

$(ECO1_TOP)/views/wiq_top_ff.lib: $(ECO1_TOP)/views/wiq_top_tt.lib
	VIEW_CORNER=ff $(ECO1_RUN) -log $(ECO1_TOP)/logs/views_ff.log flow/top/views.tcl

eco1-gds: $(ECO1_TOP)/wiq_top.gds
eco1-views: $(ECO1_TOP)/views/wiq_top_ff.lib

# Build the ECO on the frozen databases, building those first where they are missing
eco: eco1-final eco1-gds eco1-views
