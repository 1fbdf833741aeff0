# Register port mend of releases 1.4.1 and 1.2.1 with gatesyn and laypnr

RP_GATESYN ?= gatesyn

.PHONY: rp-synth rp-eco-final rp-eco-gds rp-eco-views rp-eco

# Synthesize the mended top with the frozen script, run from the copy's root as for ECO 1
$(RP)/synth/wiq_top/synth.v: $(STAMPS)/rp_rtl tools/synth.tcl | $(RP_TOP_SRC)/.applied
	@mkdir -p $(@D)
	@echo "synthesis: mended wiq_top"
	@cd $(RP_TOP_SRC) && $(RP_GATESYN) $(CURDIR)/tools/synth.tcl top $(abspath $(@D)) > $(abspath $(@D))/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^synth: .*kit cells' $(@D)/synth.log

$(RP900)/synth/wiq_top/synth.v: $(STAMPS)/rp_rtl constraints/wiq_top_func_900.sdc constraints/wiq_top_base.sdc \
    constraints/wiq_top_ports.sdc tools/synth.tcl | $(RP_TOP_SRC)/.applied
	@mkdir -p $(@D)
	@echo "synthesis: mended wiq_top, 900 MHz grade"
	@cd $(RP_TOP_SRC) && WIQ_GRADE=900 $(RP_GATESYN) $(CURDIR)/tools/synth.tcl top $(abspath $(@D)) \
	  > $(abspath $(@D))/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^synth: .*kit cells' $(@D)/synth.log

rp-synth: $(RP)/synth/wiq_top/synth.v $(RP900)/synth/wiq_top/synth.v

# The mend on a routed top, in a folder of its own under the frozen stage names, so that the final
# stage, the GDS and the views run on it unchanged. RP_DIR is that folder, RP_START the folder of
# the routed top, and RP_SPARES chooses spare gates (metal alone) or new cells.
RP_DIR ?= $(RP)/top
RP_START ?= $(SP)/top
RP_SPARES ?= 1
RP_RUN = TOP_RESULTS=$(abspath $(RP_DIR)) $(TOP_PNR_RUN)

$(RP_DIR)/9_eco.def: $(RP_START)/10_final.def $(TOP_SETTINGS) flow/eco/regport.tcl
	@mkdir -p $(RP_DIR)/logs
	ECO_START_DB=$(abspath $(RP_START))/10_final.odb ECO_SPARES=$(RP_SPARES) \
	  $(RP_RUN) -log $(RP_DIR)/logs/9_eco.log flow/eco/regport.tcl

$(RP_DIR)/10_final.def: $(RP_DIR)/9_eco.def flow/top/final.tcl
	cp $(RP_START)/power_sources.toml $(RP_DIR)/power_sources.toml
	$(RP_RUN) -log $(RP_DIR)/logs/10_final.log flow/top/final.tcl

# Stream the mended top with its tile's GDS
$(RP_DIR)/wiq_top.gds: $(RP_DIR)/10_final.def $(TILE_GDS) flow/top/gds.py
	python3 flow/top/gds.py $< $@ --tile-lef $(TILE_LEF) --tile-gds $(TILE_GDS) > $(RP_DIR)/logs/gds.log 2>&1 \
	  || { cat $(RP_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@tail -3 $(RP_DIR)/logs/gds.log

# Views of the mended top, one corner a run, in turn
$(RP_DIR)/views/wiq_top_ss.lib: $(RP_DIR)/10_final.def flow/top/views.tcl flow/top/open_pins.py
	VIEW_CORNER=ss $(RP_RUN) -log $(RP_DIR)/logs/views_ss.log flow/top/views.tcl
	python3 flow/top/open_pins.py $(RP_DIR)/views/wiq_top_blocked.lef $(RP_DIR)/views/wiq_top.lef

$(RP_DIR)/views/wiq_top_tt.lib: $(RP_DIR)/views/wiq_top_ss.lib $(TILE_VIEWS)/wiq_tile_tt.lib
	VIEW_CORNER=tt $(RP_RUN) -log $(RP_DIR)/logs/views_tt.log flow/top/views.tcl

$(RP_DIR)/views/wiq_top_ff.lib: $(RP_DIR)/views/wiq_top_tt.lib
	VIEW_CORNER=ff $(RP_RUN) -log $(RP_DIR)/logs/views_ff.log flow/top/views.tcl

rp-eco-final: $(RP_DIR)/10_final.def
rp-eco-gds: $(RP_DIR)/wiq_top.gds
rp-eco-views: $(RP_DIR)/views/wiq_top_ff.lib
rp-eco: rp-eco-final rp-eco-gds rp-eco-views
