# Project measurements with laypnr

METRICS_PNR ?= laypnr
METRICS_THREADS ?= 4
METRICS_RUN = $(METRICS_PNR) -threads $(METRICS_THREADS) -no_init -exit
METRICS_DIR ?= build/metrics
METRICS_SOURCE ?= signoff
METRICS_OUT = $(METRICS_DIR)/$(METRICS_SOURCE)
PYTHON ?= python3

.PHONY: metrics metrics-flat metrics-util metrics-slvt metrics-clock metrics-flat-bad

metrics: metrics-util metrics-slvt metrics-clock metrics-flat

TILE_SIGNOFF ?= build/signoff_tile
TOP_SIGNOFF ?= build/signoff_top
METRICS_TILE_START ?= $(or $(TILE_LAYOUT),build/tile)/1_floorplan.def
METRICS_TILE_LEF ?= build/tile/views/wiq_tile.lef

# Inputs after a full sign-off run of both levels
ifeq ($(METRICS_SOURCE),signoff)
METRICS_TILE_DEF ?= $(TILE_SIGNOFF)/layout/final.def
METRICS_TOP_DEF ?= $(TOP_SIGNOFF)/layout/final.def
FLAT_TILE_NETLIST ?= $(TILE_SIGNOFF)/layout/final.v
FLAT_TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
FLAT_TILE_SPEF_SS ?= $(TILE_SIGNOFF)/parasitics/SS.spef
FLAT_TILE_SPEF_FF ?= $(TILE_SIGNOFF)/parasitics/FF.spef
FLAT_TOP_SPEF_SS ?= $(TOP_SIGNOFF)/parasitics/SS.spef
FLAT_TOP_SPEF_FF ?= $(TOP_SIGNOFF)/parasitics/FF.spef
FLAT_CLOCKS ?= propagated

# The kit has one set of RC rules, so one SPEF serves both clock corners
CLOCK_TILE_SPEF ?= $(TILE_SIGNOFF)/parasitics/SS.spef
CLOCK_TOP_SPEF ?= $(TOP_SIGNOFF)/parasitics/SS.spef
FLAT_INPUTS =
endif

# Inputs from the layout folders, before sign-off
# The top's netlist is written from its latest stage, with parasitics
# estimated from the global routes until the stage has an extracted SPEF.
# The clocks stay ideal until the top has a clock tree.
ifeq ($(METRICS_SOURCE),layout)
TILE_LAYOUT ?= build/tile
TOP_LAYOUT ?= build/top
TILE_STAGE ?= 9_final
TOP_STAGE ?= $(basename $(notdir $(shell ls $(TOP_LAYOUT)/[0-9]*_*.odb 2>/dev/null | sort -V | tail -n 1)))
TOP_TREE_STAGE ?= 6_cts
TOP_STAGE_SPEF = $(wildcard $(TOP_LAYOUT)/$(TOP_STAGE).spef)
METRICS_TILE_DEF ?= $(TILE_LAYOUT)/$(TILE_STAGE).def
METRICS_TOP_DEF ?= $(TOP_LAYOUT)/$(TOP_STAGE).def
FLAT_TILE_NETLIST ?= $(TILE_LAYOUT)/$(TILE_STAGE).v
FLAT_TOP_NETLIST ?= $(METRICS_OUT)/estimate/estimate.v
FLAT_TILE_SPEF_SS ?= $(TILE_LAYOUT)/$(TILE_STAGE).spef
FLAT_TILE_SPEF_FF ?= $(TILE_LAYOUT)/$(TILE_STAGE).spef
FLAT_TOP_SPEF_SS ?= $(or $(TOP_STAGE_SPEF),$(METRICS_OUT)/estimate/estimate.spef)
FLAT_TOP_SPEF_FF ?= $(FLAT_TOP_SPEF_SS)
FLAT_CLOCKS ?= $(if $(wildcard $(TOP_LAYOUT)/$(TOP_TREE_STAGE).odb),propagated,ideal)
CLOCK_TILE_SPEF ?= $(TILE_LAYOUT)/$(TILE_STAGE).spef
CLOCK_TOP_SPEF ?= $(TOP_STAGE_SPEF)
FLAT_INPUTS = $(METRICS_OUT)/estimate/estimate.v

# Estimate the top's parasitics on its latest stage
$(METRICS_OUT)/estimate/estimate.v: $(TOP_LAYOUT)/$(TOP_STAGE).odb flow/flat_estimate.tcl
	@mkdir -p $(dir $@)
	rm -f $@ $(basename $@).spef
	ESTIMATE_DB=$< ESTIMATE_OUT=$(dir $@) $(METRICS_RUN) -log $(dir $@)estimate.log flow/flat_estimate.tcl \
	  | grep --line-buffered -E '^(flat_estimate|Error)'
endif

# Time the whole block flat, one session for each mode and corner
# A failed session does not stop make. Its figures are missing then, so the
# judge that follows fails.
FLAT_DIR = $(METRICS_OUT)/flat
FLAT_PERIOD_PS ?= 1176
FLAT_SETUP_MARGIN_PS ?= 0
FLAT_COMMON = FLAT_OUT=$(FLAT_DIR) FLAT_CLOCKS=$(FLAT_CLOCKS) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST)
FLAT_SS = $(FLAT_COMMON) FLAT_CORNER=SS FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_SS) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF_SS)
FLAT_FF = $(FLAT_COMMON) FLAT_CORNER=FF FLAT_CHECKS=hold FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_FF) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF_FF)
FLAT_SHOW = grep --line-buffered -E '^(flat_timing|Error)'

metrics-flat: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/*.fig
	-$(FLAT_SS) FLAT_MODE=func $(METRICS_RUN) -log $(FLAT_DIR)/func_ss.log flow/flat_timing.tcl | $(FLAT_SHOW)
	-$(FLAT_SS) FLAT_MODE=vecoff $(METRICS_RUN) -log $(FLAT_DIR)/vecoff_ss.log flow/flat_timing.tcl | $(FLAT_SHOW)
	-$(FLAT_FF) FLAT_MODE=func $(METRICS_RUN) -log $(FLAT_DIR)/func_ff.log flow/flat_timing.tcl | $(FLAT_SHOW)
	-$(FLAT_FF) FLAT_MODE=vecoff $(METRICS_RUN) -log $(FLAT_DIR)/vecoff_ff.log flow/flat_timing.tcl | $(FLAT_SHOW)
	$(PYTHON) scripts/metrics/flat_timing.py $(FLAT_DIR) --signoff $(TOP_SIGNOFF)/report.json \
	  --tile-signoff $(TILE_SIGNOFF)/report.json --period-ps $(FLAT_PERIOD_PS) --setup-margin-ps $(FLAT_SETUP_MARGIN_PS)

# See the judge fail on a copy of the figures with setup under the release's margin
metrics-flat-bad:
	$(PYTHON) scripts/metrics/flat_timing.py $(FLAT_DIR) --signoff $(TOP_SIGNOFF)/report.json \
	  --period-ps $(FLAT_PERIOD_PS) --setup-margin-ps $(FLAT_SETUP_MARGIN_PS) --self-test $(FLAT_DIR)_bad

# Measure the tile's utilization and the top's channels and bands
metrics-util:
	$(PYTHON) scripts/metrics/utilization.py --tile-start $(METRICS_TILE_START) --tile-final $(METRICS_TILE_DEF) \
	  --top $(METRICS_TOP_DEF) --tile-lef $(METRICS_TILE_LEF)

# Count SLVT cells per level and for the block
metrics-slvt:
	$(PYTHON) scripts/metrics/slvt_share.py --tile $(METRICS_TILE_DEF) --top $(METRICS_TOP_DEF) \
	  --tile-lef $(METRICS_TILE_LEF)

# Measure clock skew and insertion at both levels
CLOCK_DIR = $(METRICS_OUT)/clock
CLOCK_SHOW = grep --line-buffered -E '^(clock_metrics|clock_report|Error)'

metrics-clock:
	@mkdir -p $(CLOCK_DIR)
	rm -f $(CLOCK_DIR)/*.fig
	-CLOCK_LEVEL=tile CLOCK_DEF=$(METRICS_TILE_DEF) CLOCK_SPEF=$(CLOCK_TILE_SPEF) CLOCK_OUT=$(CLOCK_DIR)/tile.fig \
	  $(METRICS_RUN) -log $(CLOCK_DIR)/tile.log flow/clock_metrics.tcl | $(CLOCK_SHOW)
	-CLOCK_LEVEL=top CLOCK_DEF=$(METRICS_TOP_DEF) CLOCK_SPEF=$(CLOCK_TOP_SPEF) CLOCK_OUT=$(CLOCK_DIR)/top.fig \
	  CLOCK_TILE_VIEWS=$(dir $(METRICS_TILE_LEF)) $(METRICS_RUN) -log $(CLOCK_DIR)/top.log flow/clock_metrics.tcl | $(CLOCK_SHOW)
	$(PYTHON) scripts/metrics/clock_skew.py --tile $(CLOCK_DIR)/tile.fig --top $(CLOCK_DIR)/top.fig

# Report the worst path of each class at the stages named, with its threshold flavours
CLASS_TILE_STAGES ?= 3_stitched 9_final
CLASS_TOP_STAGES ?= 4_place 10_final

.PHONY: path-classes

path-classes:
	@for stage in $(CLASS_TILE_STAGES); do \
	  CLASS_LEVEL=tile CLASS_STAGE=$$stage $(METRICS_RUN) -log $(TILE_DIR)/logs/classes_$$stage.log flow/path_classes.tcl \
	    > /dev/null || exit 1; \
	  echo "path-classes: tile $$stage"; cat $(TILE_DIR)/$${stage}_classes.rpt; \
	done
	@for stage in $(CLASS_TOP_STAGES); do \
	  CLASS_LEVEL=top CLASS_STAGE=$$stage $(METRICS_RUN) -log $(TOP_DIR)/logs/classes_$$stage.log flow/path_classes.tcl \
	    > /dev/null || exit 1; \
	  echo "path-classes: top $$stage"; cat $(TOP_DIR)/$${stage}_classes.rpt; \
	done
