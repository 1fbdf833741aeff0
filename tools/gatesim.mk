# Gate-level simulation with Poppy

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
GATE_DIR ?= build/gatesim
GATE_THREADS ?= 4
GATE_SEED ?= 1
GATE_TILE_NETLIST ?= build/tile/3_stitched.v
GATE_TILE_LEF ?= build/tile/views/wiq_tile.lef
GATE_TOP_DB ?= build/top/5_groute.odb
GATE_TOP_NETLIST ?= $(GATE_DIR)/wiq_top.v
GATE_CELLS ?= $(GATE_DIR)/cells/asap7_cells.v
export GATE_CELLS GATE_SEED GATE_THREADS PYTHON

GATESIM = tools/gatesim.sh
GATE_TOP_FILES = $(GATE_TOP_NETLIST) $(GATE_TILE_NETLIST)

.PHONY: gate gate-scan-tile gate-scan-top gate-reset-tile gate-reset-top gate-offon gate-offon-bad

gate: gate-scan-tile gate-reset-tile gate-scan-top gate-reset-top gate-offon

# The design uses LVT and SLVT cells, whose functions equal the RVT models of the kit
$(GATE_CELLS): tests/gate/gatenet.py
	$(PYTHON) tests/gate/gatenet.py cells --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --out $@

# Write the top netlist from its layout database
$(GATE_DIR)/wiq_top.v: $(GATE_TOP_DB) $(GATE_TILE_LEF) tests/gate/write_netlist.tcl
	@mkdir -p $(@D)
	@echo "gatesim: writing $@ from $(GATE_TOP_DB)"
	@NETLIST_DB=$(GATE_TOP_DB) NETLIST_TILE_LEF=$(GATE_TILE_LEF) NETLIST_OUT=$@ FLOW_HOME=$(FLOW_HOME) \
	  laypnr -threads $(GATE_THREADS) -no_init -exit tests/gate/write_netlist.tcl > $(GATE_DIR)/wiq_top_netlist.log 2>&1 \
	  || { tail -20 $(GATE_DIR)/wiq_top_netlist.log; rm -f $@; exit 1; }

gate-scan-tile: $(GATE_CELLS) $(GATE_TILE_NETLIST)
	$(GATESIM) scan-tile $(GATE_DIR)/scan_tile $(GATE_TILE_NETLIST)

gate-reset-tile: $(GATE_CELLS) $(GATE_TILE_NETLIST)
	$(GATESIM) reset-tile $(GATE_DIR)/reset_tile $(GATE_TILE_NETLIST)

gate-scan-top: $(GATE_CELLS) $(GATE_TOP_FILES)
	$(GATESIM) scan-top $(GATE_DIR)/scan_top $(GATE_TOP_FILES)

gate-reset-top: $(GATE_CELLS) $(GATE_TOP_FILES)
	$(GATESIM) reset-top $(GATE_DIR)/reset_top $(GATE_TOP_FILES)

gate-offon: $(GATE_CELLS) $(GATE_TOP_FILES)
	$(GATESIM) offon $(GATE_DIR)/offon $(GATE_TOP_FILES)

# Succeeds only when the off and on run fails with the clamp enables held open
gate-offon-bad: $(GATE_CELLS) $(GATE_TOP_FILES)
	$(GATESIM) offon-bad $(GATE_DIR)/offon_bad $(GATE_TOP_FILES)
