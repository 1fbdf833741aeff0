# Hand-off constraints with laypnr

HANDOFF_WORK ?= build/handoff_work
HANDOFF_THREADS ?= 4
HANDOFF_PNR_RUN = laypnr -threads $(HANDOFF_THREADS) -no_init -exit
HANDOFF_CONSTRAINTS = $(HANDOFF_WORK)/repo/constraints
HANDOFF_SDC = $(foreach mode,func shift,$(HANDOFF_WORK)/sdc/wiq_tile_$(mode).sdc) \
              $(foreach mode,func vecoff shift,$(HANDOFF_WORK)/sdc/wiq_top_$(mode).sdc)

.PHONY: handoff-sdc handoff-eco1-sdc

# One session a mode, on the final database with sign-off's extraction, after the sources are checked
$(HANDOFF_WORK)/sdc/wiq_tile_%.sdc: handoff-prepare flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_WORK)/logs
	HANDOFF_LEVEL=tile HANDOFF_MODE=$* HANDOFF_CONSTRAINTS=$(HANDOFF_CONSTRAINTS) \
	HANDOFF_SPEF=build/signoff_tile/parasitics/SS.spef HANDOFF_SDC=$@ \
	  $(HANDOFF_PNR_RUN) -log $(HANDOFF_WORK)/logs/wiq_tile_$*.log flow/handoff_sdc.tcl

$(HANDOFF_WORK)/sdc/wiq_top_%.sdc: handoff-prepare flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_WORK)/logs
	HANDOFF_LEVEL=top HANDOFF_MODE=$* HANDOFF_CONSTRAINTS=$(HANDOFF_CONSTRAINTS) \
	HANDOFF_SPEF=build/signoff_top/parasitics/SS.spef HANDOFF_SDC=$@ \
	  $(HANDOFF_PNR_RUN) -log $(HANDOFF_WORK)/logs/wiq_top_$*.log flow/handoff_sdc.tcl

handoff-sdc: $(HANDOFF_SDC)

# Release 1.1: the tile of release 1.0 beside the ECO top, in a work folder of its own
# TOP_RESULTS points the top's session at the ECO's results, where load.tcl would otherwise read
# the top of release 1.0.
HANDOFF_ECO1_WORK ?= build/handoff_eco1_work
HANDOFF_ECO1_TOP = build/eco1/top
HANDOFF_ECO1_CONSTRAINTS = $(HANDOFF_ECO1_WORK)/repo/constraints
HANDOFF_ECO1_SDC = $(foreach mode,func shift,$(HANDOFF_ECO1_WORK)/sdc/wiq_tile_$(mode).sdc) \
                   $(foreach mode,func vecoff shift,$(HANDOFF_ECO1_WORK)/sdc/wiq_top_$(mode).sdc)

$(HANDOFF_ECO1_WORK)/sdc/wiq_tile_%.sdc: handoff-eco1-prepare flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_ECO1_WORK)/logs
	HANDOFF_LEVEL=tile HANDOFF_MODE=$* HANDOFF_CONSTRAINTS=$(HANDOFF_ECO1_CONSTRAINTS) \
	HANDOFF_SPEF=build/signoff_tile/parasitics/SS.spef HANDOFF_SDC=$@ \
	  $(HANDOFF_PNR_RUN) -log $(HANDOFF_ECO1_WORK)/logs/wiq_tile_$*.log flow/handoff_sdc.tcl

$(HANDOFF_ECO1_WORK)/sdc/wiq_top_%.sdc: handoff-eco1-prepare flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_ECO1_WORK)/logs
	TOP_RESULTS=$(abspath $(HANDOFF_ECO1_TOP)) \
	HANDOFF_LEVEL=top HANDOFF_MODE=$* HANDOFF_CONSTRAINTS=$(HANDOFF_ECO1_CONSTRAINTS) \
	HANDOFF_SPEF=build/signoff_eco1/parasitics/SS.spef HANDOFF_SDC=$@ \
	  $(HANDOFF_PNR_RUN) -log $(HANDOFF_ECO1_WORK)/logs/wiq_top_$*.log flow/handoff_sdc.tcl

handoff-eco1-sdc: $(HANDOFF_ECO1_SDC)

# Release 1.2: both levels of the 900 MHz grade, with its own mode files chosen by WIQ_GRADE
HANDOFF_900_WORK ?= build/handoff_900_work
HANDOFF_900_CONSTRAINTS = $(HANDOFF_900_WORK)/repo/constraints
HANDOFF_900_SDC = $(foreach mode,func shift,$(HANDOFF_900_WORK)/sdc/wiq_tile_$(mode).sdc) \
                  $(foreach mode,func vecoff shift,$(HANDOFF_900_WORK)/sdc/wiq_top_$(mode).sdc)

.PHONY: handoff-900-sdc

$(HANDOFF_900_WORK)/sdc/wiq_tile_%.sdc: handoff-900-prepare flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_900_WORK)/logs
	WIQ_GRADE=900 TILE_OUT=build/g900/tile \
	HANDOFF_LEVEL=tile HANDOFF_MODE=$* HANDOFF_CONSTRAINTS=$(HANDOFF_900_CONSTRAINTS) \
	HANDOFF_SPEF=build/g900/signoff_tile/parasitics/SS.spef HANDOFF_SDC=$@ \
	  $(HANDOFF_PNR_RUN) -log $(HANDOFF_900_WORK)/logs/wiq_tile_$*.log flow/handoff_sdc.tcl

$(HANDOFF_900_WORK)/sdc/wiq_top_%.sdc: handoff-900-prepare flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_900_WORK)/logs
	WIQ_GRADE=900 TOP_RESULTS=$(abspath build/g900/top) TILE_VIEWS=build/g900/tile/views \
	TILE_LEF=build/g900/top/tile/wiq_tile.lef \
	HANDOFF_LEVEL=top HANDOFF_MODE=$* HANDOFF_CONSTRAINTS=$(HANDOFF_900_CONSTRAINTS) \
	HANDOFF_SPEF=build/g900/signoff_top/parasitics/SS.spef HANDOFF_SDC=$@ \
	  $(HANDOFF_PNR_RUN) -log $(HANDOFF_900_WORK)/logs/wiq_top_$*.log flow/handoff_sdc.tcl

handoff-900-sdc: $(HANDOFF_900_SDC)

# Release 1.3: both levels of the gated layout in build/lp, with the 850 MHz mode files and the
# layout settings chosen by WIQ_SETTINGS
HANDOFF_LP_WORK ?= build/handoff_lp_work
HANDOFF_LP_CONSTRAINTS = $(HANDOFF_LP_WORK)/repo/constraints
HANDOFF_LP_SDC = $(foreach mode,func shift,$(HANDOFF_LP_WORK)/sdc/wiq_tile_$(mode).sdc) \
                 $(foreach mode,func vecoff shift,$(HANDOFF_LP_WORK)/sdc/wiq_top_$(mode).sdc)

.PHONY: handoff-lp-sdc

$(HANDOFF_LP_WORK)/sdc/wiq_tile_%.sdc: handoff-lp-prepare flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_LP_WORK)/logs
	WIQ_SETTINGS=lp TILE_OUT=build/lp/tile \
	HANDOFF_LEVEL=tile HANDOFF_MODE=$* HANDOFF_CONSTRAINTS=$(HANDOFF_LP_CONSTRAINTS) \
	HANDOFF_SPEF=build/lp/signoff_tile/parasitics/SS.spef HANDOFF_SDC=$@ \
	  $(HANDOFF_PNR_RUN) -log $(HANDOFF_LP_WORK)/logs/wiq_tile_$*.log flow/handoff_sdc.tcl

$(HANDOFF_LP_WORK)/sdc/wiq_top_%.sdc: handoff-lp-prepare flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_LP_WORK)/logs
	WIQ_SETTINGS=lp TOP_RESULTS=$(abspath build/lp/top) TILE_VIEWS=build/lp/tile/views \
	TILE_LEF=build/lp/top/tile/wiq_tile.lef \
	HANDOFF_LEVEL=top HANDOFF_MODE=$* HANDOFF_CONSTRAINTS=$(HANDOFF_LP_CONSTRAINTS) \
	HANDOFF_SPEF=build/lp/signoff_top/parasitics/SS.spef HANDOFF_SDC=$@ \
	  $(HANDOFF_PNR_RUN) -log $(HANDOFF_LP_WORK)/logs/wiq_top_$*.log flow/handoff_sdc.tcl

handoff-lp-sdc: $(HANDOFF_LP_SDC)

# Release 1.4: both levels with spare cells in build/sp, with the 850 MHz mode files and the
# layout settings chosen by WIQ_SETTINGS
HANDOFF_SP_WORK ?= build/handoff_sp_work
HANDOFF_SP_CONSTRAINTS = $(HANDOFF_SP_WORK)/repo/constraints
HANDOFF_SP_SDC = $(foreach mode,func shift,$(HANDOFF_SP_WORK)/sdc/wiq_tile_$(mode).sdc) \
                 $(foreach mode,func vecoff shift,$(HANDOFF_SP_WORK)/sdc/wiq_top_$(mode).sdc)

.PHONY: handoff-sp-sdc

$(HANDOFF_SP_WORK)/sdc/wiq_tile_%.sdc: handoff-sp-prepare flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_SP_WORK)/logs
	WIQ_SETTINGS=sp TILE_OUT=build/sp/tile \
	HANDOFF_LEVEL=tile HANDOFF_MODE=$* HANDOFF_CONSTRAINTS=$(HANDOFF_SP_CONSTRAINTS) \
	HANDOFF_SPEF=build/sp/signoff_tile/parasitics/SS.spef HANDOFF_SDC=$@ \
	  $(HANDOFF_PNR_RUN) -log $(HANDOFF_SP_WORK)/logs/wiq_tile_$*.log flow/handoff_sdc.tcl

$(HANDOFF_SP_WORK)/sdc/wiq_top_%.sdc: handoff-sp-prepare flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_SP_WORK)/logs
	WIQ_SETTINGS=sp TOP_RESULTS=$(abspath build/sp/top) TILE_VIEWS=build/sp/tile/views \
	TILE_LEF=build/sp/top/tile/wiq_tile.lef \
	HANDOFF_LEVEL=top HANDOFF_MODE=$* HANDOFF_CONSTRAINTS=$(HANDOFF_SP_CONSTRAINTS) \
	HANDOFF_SPEF=build/sp/signoff_top/parasitics/SS.spef HANDOFF_SDC=$@ \
	  $(HANDOFF_PNR_RUN) -log $(HANDOFF_SP_WORK)/logs/wiq_top_$*.log flow/handoff_sdc.tcl

handoff-sp-sdc: $(HANDOFF_SP_SDC)

# Release 1.4.1: the tile of release 1.4 beside the mended top in build/rp/top
HANDOFF_RP_WORK ?= build/handoff_rp_work
HANDOFF_RP_CONSTRAINTS = $(HANDOFF_RP_WORK)/repo/constraints
HANDOFF_RP_SDC = $(foreach mode,func shift,$(HANDOFF_RP_WORK)/sdc/wiq_tile_$(mode).sdc) \
                 $(foreach mode,func vecoff shift,$(HANDOFF_RP_WORK)/sdc/wiq_top_$(mode).sdc)

.PHONY: handoff-rp-sdc handoff-rp900-sdc

$(HANDOFF_RP_WORK)/sdc/wiq_tile_%.sdc: handoff-rp-prepare flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_RP_WORK)/logs
	WIQ_SETTINGS=sp TILE_OUT=build/sp/tile \
	HANDOFF_LEVEL=tile HANDOFF_MODE=$* HANDOFF_CONSTRAINTS=$(HANDOFF_RP_CONSTRAINTS) \
	HANDOFF_SPEF=build/sp/signoff_tile/parasitics/SS.spef HANDOFF_SDC=$@ \
	  $(HANDOFF_PNR_RUN) -log $(HANDOFF_RP_WORK)/logs/wiq_tile_$*.log flow/handoff_sdc.tcl

$(HANDOFF_RP_WORK)/sdc/wiq_top_%.sdc: handoff-rp-prepare flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_RP_WORK)/logs
	WIQ_SETTINGS=sp TOP_RESULTS=$(abspath build/rp/top) TILE_VIEWS=build/sp/tile/views \
	TILE_LEF=build/sp/top/tile/wiq_tile.lef \
	HANDOFF_LEVEL=top HANDOFF_MODE=$* HANDOFF_CONSTRAINTS=$(HANDOFF_RP_CONSTRAINTS) \
	HANDOFF_SPEF=build/rp/signoff_top/parasitics/SS.spef HANDOFF_SDC=$@ \
	  $(HANDOFF_PNR_RUN) -log $(HANDOFF_RP_WORK)/logs/wiq_top_$*.log flow/handoff_sdc.tcl

handoff-rp-sdc: $(HANDOFF_RP_SDC)

# Release 1.2.1: the grade's tile beside the mended grade top in build/rp900/top
HANDOFF_RP900_WORK ?= build/handoff_rp900_work
HANDOFF_RP900_CONSTRAINTS = $(HANDOFF_RP900_WORK)/repo/constraints
HANDOFF_RP900_SDC = $(foreach mode,func shift,$(HANDOFF_RP900_WORK)/sdc/wiq_tile_$(mode).sdc) \
                    $(foreach mode,func vecoff shift,$(HANDOFF_RP900_WORK)/sdc/wiq_top_$(mode).sdc)

$(HANDOFF_RP900_WORK)/sdc/wiq_tile_%.sdc: handoff-rp900-prepare flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_RP900_WORK)/logs
	WIQ_GRADE=900 TILE_OUT=build/g900/tile \
	HANDOFF_LEVEL=tile HANDOFF_MODE=$* HANDOFF_CONSTRAINTS=$(HANDOFF_RP900_CONSTRAINTS) \
	HANDOFF_SPEF=build/g900/signoff_tile/parasitics/SS.spef HANDOFF_SDC=$@ \
	  $(HANDOFF_PNR_RUN) -log $(HANDOFF_RP900_WORK)/logs/wiq_tile_$*.log flow/handoff_sdc.tcl

$(HANDOFF_RP900_WORK)/sdc/wiq_top_%.sdc: handoff-rp900-prepare flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_RP900_WORK)/logs
	WIQ_GRADE=900 TOP_RESULTS=$(abspath build/rp900/top) TILE_VIEWS=build/g900/tile/views \
	TILE_LEF=build/g900/top/tile/wiq_tile.lef \
	HANDOFF_LEVEL=top HANDOFF_MODE=$* HANDOFF_CONSTRAINTS=$(HANDOFF_RP900_CONSTRAINTS) \
	HANDOFF_SPEF=build/rp900/signoff_top/parasitics/SS.spef HANDOFF_SDC=$@ \
	  $(HANDOFF_PNR_RUN) -log $(HANDOFF_RP900_WORK)/logs/wiq_top_$*.log flow/handoff_sdc.tcl

handoff-rp900-sdc: $(HANDOFF_RP900_SDC)
