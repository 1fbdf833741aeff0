# Synthesis of the 900 MHz grade with gatesyn

GRADE_GATESYN ?= gatesyn
GRADE_SYNTH = $(GRADE)/synth

.PHONY: grade-synth grade-synth-tile grade-synth-top

# The tile from the released RTL, with the frozen script and the grade's mode file
$(GRADE_SYNTH)/wiq_tile/synth.v: $(TILE_RTL) constraints/wiq_tile_func_900.sdc constraints/wiq_tile_base.sdc tools/synth.tcl
	@mkdir -p $(@D)
	@echo "synthesis: wiq_tile, 900 MHz grade"
	@WIQ_GRADE=900 $(GRADE_GATESYN) tools/synth.tcl tile $(@D) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^synth: .*kit cells' $(@D)/synth.log

# The top from the patched copy of release 1.1, run from the copy's root as for ECO 1
$(GRADE_SYNTH)/wiq_top/synth.v: $(STAMPS)/eco1_rtl constraints/wiq_top_func_900.sdc constraints/wiq_top_base.sdc \
    constraints/wiq_top_ports.sdc tools/synth.tcl | $(ECO1_SRC)/.applied
	@mkdir -p $(@D)
	@echo "synthesis: patched wiq_top, 900 MHz grade"
	@cd $(ECO1_SRC) && WIQ_GRADE=900 $(GRADE_GATESYN) $(CURDIR)/tools/synth.tcl top $(abspath $(@D)) \
	  > $(abspath $(@D))/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^synth: .*kit cells' $(@D)/synth.log

grade-synth-tile: $(GRADE_SYNTH)/wiq_tile/synth.v
grade-synth-top: $(GRADE_SYNTH)/wiq_top/synth.v
grade-synth: grade-synth-tile grade-synth-top

# Prove the placed, scan-stitched tile netlist of the grade against its RTL
.PHONY: grade-equiv-placed

grade-equiv-placed: $(GRADE_SYNTH)/wiq_tile/synth.v
	$(MAKE) $(GRADE)/tile/3_stitched.def $(GRADE_LAYOUT)
	tools/eqcheck/run_tile.sh $(GRADE)/tile/3_stitched.v $(GRADE_SYNTH)/wiq_tile/stages
