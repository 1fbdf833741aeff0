# Synthesis and equivalence targets

GATESYN ?= gatesyn
SYNTH_DIR ?= build/synth

TILE_RTL := rtl/wiq_pkg.sv rtl/wiq_clock_gate.sv rtl/wiq_sync.sv rtl/wiq_scan_mux.sv rtl/wiq_entry.sv rtl/wiq_alloc.sv \
            rtl/wiq_select.sv rtl/wiq_readout.sv rtl/wiq_tile.sv
TOP_RTL := rtl/wiq_pkg.sv rtl/wiq_clock_gate.sv rtl/wiq_sync.sv rtl/wiq_scan_mux.sv rtl/wiq_tile.sv rtl/wiq_dispatch.sv \
           rtl/wiq_group_alloc.sv rtl/wiq_group_count.sv rtl/wiq_credit.sv rtl/wiq_regport.sv \
           rtl/wiq_vec_ctrl.sv rtl/wiq_clamp.sv rtl/wiq_top.sv

.PHONY: synth synth-tile synth-top equiv-tile equiv-placed

synth: synth-tile synth-top
synth-tile: $(SYNTH_DIR)/wiq_tile/synth.v
synth-top: $(SYNTH_DIR)/wiq_top/synth.v

$(SYNTH_DIR)/wiq_tile/synth.v: $(TILE_RTL) constraints/wiq_tile_func.sdc constraints/wiq_tile_base.sdc
$(SYNTH_DIR)/wiq_top/synth.v: $(TOP_RTL) constraints/wiq_top_func.sdc constraints/wiq_top_base.sdc constraints/wiq_top_ports.sdc

# Synthesize one level; the log keeps every message, sdc_read.log those on the constraints
$(SYNTH_DIR)/wiq_%/synth.v: tools/synth.tcl
	@mkdir -p $(@D)
	@echo "synthesis: wiq_$*"
	@$(GATESYN) tools/synth.tcl $* $(@D) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E 'reading constraints|\[SDC-[0-9]+\]' $(@D)/synth.log > $(@D)/sdc_read.log || true
	@grep -E '^synth: .*kit cells' $(@D)/synth.log
	@echo "synthesis: $$(grep -c '\[SDC-' $(@D)/sdc_read.log || true) constraint messages in $(@D)/sdc_read.log"

# Prove the tile netlist against its RTL
equiv-tile: $(SYNTH_DIR)/wiq_tile/synth.v
	tools/eqcheck/run_tile.sh $(SYNTH_DIR)/wiq_tile/synth.v $(SYNTH_DIR)/wiq_tile/stages

# Prove the placed, scan-stitched tile netlist against its RTL
equiv-placed: build/tile/3_stitched.def $(SYNTH_DIR)/wiq_tile/synth.v
	tools/eqcheck/run_tile.sh build/tile/3_stitched.v $(SYNTH_DIR)/wiq_tile/stages
