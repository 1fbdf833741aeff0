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

# Waiting workloads with Poppy (release 1.3.1)
# Poppy ends a run that the bench fails with exit 0, so every log is read for its verdict.
LP_WAITING = $(LP)/waiting
LP_WAITING_CASES = workload workload_busy workload_mix
LP_WAITING_CELLS = $(LP)/gatesim/cells/asap7_cells.v
LP_SLICE_OFF = $(LP)/slice_off
LP_BENCH_SIM = poppy sim --top wiq_tb --seed 1 --threads 1 +period_ns=1.176

# Write a file list of the top's bench: list, root of the gated copy, file to leave out
lp_bench_files = $(PYTHON) -c 'import json, sys; out, root, skip = sys.argv[1:4]; \
  d = json.load(open("designs/wiq_top_lp.json")); \
  files = [f.replace("$(LP_SRC)/", root + "/", 1) for f in d["files"] + d["bench"]["files"] if f != skip]; \
  open(out, "w").write("\n".join([sys.argv[4]] + files + [sys.argv[5]]) + "\n")' \
  $(1) $(2) $(3) $(LP_WAITING_CELLS) tests/gating/wiq_gating_share.sv

.PHONY: lp131-share lp131-slice-off lp131-cells

lp131-cells:
	@$(MAKE) --no-print-directory -s $(LP_WAITING_CELLS) GATE_DIR=$(LP)/gatesim GATE_CELLS=$(LP_WAITING_CELLS)

# Run the three cases side by side on the gated RTL
lp131-share: lp131-cells | $(LP_SRC)/.applied
	@mkdir -p $(LP_WAITING)
	@$(call lp_bench_files,$(LP_WAITING)/files.f,$(LP_SRC),none)
	bash scripts/with_vectors.sh 1176 $(MAKE) --no-print-directory -j3 $(LP_WAITING_CASES:%=lp131-share-%)
	@echo "lp131-share: PASS, $(LP_WAITING_CASES) pass the bench with every tile's window counted"

# Run one case and hold its log to a bench pass and a window line from each tile
lp131-share-%:
	@echo "lp131-share: running $* on the gated RTL"
	@$(LP_BENCH_SIM) -f $(LP_WAITING)/files.f +test=$* > $(LP_WAITING)/$*.log 2>&1 \
	  || { tail -20 $(LP_WAITING)/$*.log; echo "lp131-share: FAIL, $* ended with an error"; exit 1; }
	@test "$$(grep '^BENCH ' $(LP_WAITING)/$*.log | tail -1)" = "BENCH PASS" \
	  || { tail -20 $(LP_WAITING)/$*.log; echo "lp131-share: FAIL, $* does not end in BENCH PASS"; exit 1; }
	@test $$(grep -c '^gated_window: ' $(LP_WAITING)/$*.log) -eq 8 \
	  || { echo "lp131-share: FAIL, $* has no gated_window line from every tile"; exit 1; }
	@awk -v run=$* 'BEGIN { rate = "none" } /^FIGURE issue_rate / { rate = $$3 } /^gated_window: / { gated += $$11; all += $$13 } \
	  END { printf "lp131-share: %s issue rate %s, %d of %d window slice-cycles gated\n", run, rate, gated, all }' \
	  $(LP_WAITING)/$*.log

# Hold slice 4 off in a copy and run workload_busy without the assertion
# The bench alone must stop the run, with a mismatch line before BENCH FAIL.
lp131-slice-off: lp131-cells | $(LP_SRC)/.applied
	rm -rf $(LP_SLICE_OFF)
	@mkdir -p $(LP_SLICE_OFF)
	cp -r $(LP_SRC) $(LP_SLICE_OFF)/src
	patch -d $(LP_SLICE_OFF)/src -p1 --no-backup-if-mismatch -s < eco/gating_bad_top_off.patch
	@$(call lp_bench_files,$(LP_SLICE_OFF)/files.f,$(LP_SLICE_OFF)/src,tests/gating/wiq_gating_check.sv)
	@log=$(LP_SLICE_OFF)/workload_busy.log; status=0; \
	bash scripts/with_vectors.sh 1176 $(LP_BENCH_SIM) -f $(LP_SLICE_OFF)/files.f +test=workload_busy \
	  > $$log 2>&1 || status=$$?; \
	first=$$(grep -m1 -E '^run workload_busy: (clk|reg_clk) cycle [0-9]+: .* expected .*, got ' $$log); \
	echo "lp131-slice-off: exit $$status, first mismatch: $${first:-none}"; \
	if [ $$status -eq 0 ] && [ "$$(grep '^BENCH ' $$log | tail -1)" = "BENCH FAIL" ] && [ -n "$$first" ] \
	  && ! grep -q 'wakeup gating: slice' $$log; then \
	  echo "lp131-slice-off: PASS, the bench fails workload_busy with slice 4 held off"; \
	else \
	  tail -20 $$log; echo "lp131-slice-off: FAIL, the bench did not stop the copy at a mismatch; see $$log"; exit 1; \
	fi
