# Synthesis of release 1.3 with gatesyn

LP_GATESYN ?= gatesyn
LP_SYNTH = $(LP)/synth

.PHONY: lp-synth lp-synth-tile lp-synth-top

# The tile from the gated copy, with the frozen script, run from the copy's root as for ECO 1
$(LP_SYNTH)/wiq_tile/synth.v: $(STAMPS)/lp_rtl constraints/wiq_tile_func.sdc constraints/wiq_tile_base.sdc \
    tools/synth.tcl | $(LP_SRC)/.applied
	@mkdir -p $(@D)
	@echo "synthesis: gated wiq_tile, release 1.3"
	@cd $(LP_SRC) && $(LP_GATESYN) $(CURDIR)/tools/synth.tcl tile $(abspath $(@D)) \
	  > $(abspath $(@D))/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^synth: .*kit cells' $(@D)/synth.log

lp-synth-tile: $(LP_SYNTH)/wiq_tile/synth.v

# The top's own RTL is that of release 1.1, so release 1.3 lays out ECO 1's synthesis of it
lp-synth-top: $(ECO1_SYNTH)/synth.v

lp-synth: lp-synth-tile lp-synth-top

# Equivalence of release 1.3 with eqcheck

LP_EQ_RUN = tools/eqcheck/run_tile.sh

.PHONY: lp-proof lp-proof-bad lp-equiv-tile lp-equiv-placed lp-tile-equiv

# Synthesize a proof copy with the frozen script, as the gated copy is
$(LP_EQ)/%/synth/synth.v: $(LP_EQ)/%/src/.applied constraints/wiq_tile_func.sdc constraints/wiq_tile_base.sdc \
    tools/synth.tcl
	@mkdir -p $(@D)
	@echo "synthesis: wiq_tile of the $* copy"
	@cd $(LP_EQ)/$*/src && $(LP_GATESYN) $(CURDIR)/tools/synth.tcl tile $(abspath $(@D)) \
	  > $(abspath $(@D))/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^synth: .*kit cells' $(@D)/synth.log

# Prove the copy with every slice enabled against the tile RTL of release 1.1
# eqcheck refuses a reference of word cells as the candidate, so the copy is synthesized first.
lp-proof: $(LP_EQ)/proof/synth/synth.v
	$(LP_EQ_RUN) $< $(<D)/stages rtl $(LP_EQ)/proof/eqcheck

# Pass only when eqcheck finds the copy with slice 4 held off unequal
# Any other end, a refused input or no answer among them, fails the target.
lp-proof-bad: $(LP_EQ)/proof_bad/synth/synth.v
	@echo "lp-proof-bad: proving the copy with slice 4 held off against release 1.1"
	@status=0; $(LP_EQ_RUN) $< $(<D)/stages rtl $(LP_EQ)/proof_bad/eqcheck > $(LP_EQ)/proof_bad/eqcheck.log 2>&1 \
	  || status=$$?; \
	grep -E 'Found difference for|Verdict:' $(LP_EQ)/proof_bad/eqcheck.log || true; \
	if [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(LP_EQ)/proof_bad/eqcheck.log; then \
	  echo "lp-proof-bad: PASS, the bad copy is not equivalent"; \
	else \
	  echo "lp-proof-bad: FAIL, exit $$status, see $(LP_EQ)/proof_bad/eqcheck.log"; exit 1; \
	fi

# Prove the gated netlists against the gated RTL
lp-equiv-tile: $(LP_SYNTH)/wiq_tile/synth.v | $(LP_SRC)/.applied
	$(LP_EQ_RUN) $< $(LP_SYNTH)/wiq_tile/stages $(LP_SRC)/rtl $(LP_EQ)/synth

lp-equiv-placed: $(LP)/tile/3_stitched.def $(LP_SYNTH)/wiq_tile/synth.v | $(LP_SRC)/.applied
	$(LP_EQ_RUN) $(LP)/tile/3_stitched.v $(LP_SYNTH)/wiq_tile/stages $(LP_SRC)/rtl $(LP_EQ)/placed

lp-tile-equiv: $(LP)/tile/8_eco.def $(LP_SYNTH)/wiq_tile/synth.v | $(LP_SRC)/.applied
	flock $(LP)/tile/.jobs.lock $(LP_EQ_RUN) $(LP)/tile/8_eco.v $(LP_SYNTH)/wiq_tile/stages $(LP_SRC)/rtl $(LP_EQ)/routed

# Share of gated slice-cycles with Poppy
# The workload runs on the gated RTL with a counter bound beside the gating assertion, which
# prints each tile's gated slice-cycles when the run ends.
LP_SHARE = $(LP)/gated_share

.PHONY: lp-gated-share

lp-gated-share: $(GATE_CELLS) | $(LP_SRC)/.applied
	@mkdir -p $(LP_SHARE)
	$(PYTHON) -c 'import json, sys; d = json.load(open("designs/wiq_top_lp.json")); \
	  print("\n".join([sys.argv[1]] + d["files"] + d["bench"]["files"] + [sys.argv[2]]))' \
	  $(GATE_CELLS) tests/gating/wiq_gating_share.sv > $(LP_SHARE)/files.f
	bash scripts/with_vectors.sh 1176 poppy sim -f $(LP_SHARE)/files.f --top wiq_tb --seed 1 \
	  +test=workload +period_ns=1.176 > $(LP_SHARE)/workload.log 2>&1 \
	  || { tail -20 $(LP_SHARE)/workload.log; exit 1; }
	@grep -q '^BENCH PASS' $(LP_SHARE)/workload.log || { tail -20 $(LP_SHARE)/workload.log; exit 1; }
	@test $$(grep -c '^gated_share: ' $(LP_SHARE)/workload.log) -eq 8 \
	  || { echo "lp-gated-share: FAIL, not every tile reported its share"; exit 1; }
	@grep '^gated_share: ' $(LP_SHARE)/workload.log
	@awk '/^gated_share: / { gated += $$7; all += $$9 } END { printf "lp-gated-share: %d of %d slice-cycles gated (%.2f%%)\n", gated, all, 100 * gated / all }' $(LP_SHARE)/workload.log
