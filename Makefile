# Whirligig-IQ build

PYTHON ?= python3
THREADS ?= 8
STAMPS := build/stamps

.PHONY: all vectors bench function ci early tile-placed check-layout signoff signoff-1.0 release release-1.0 release-1.1 release-1.2 release-1.3 release-1.3.1 release-defs-check signoff-tile signoff-top signoff-typical signoff-typical-tile signoff-typical-top final-checks bench-isobusy cells drop drop-scaled-bad upf-check upf-check-bad handoff handoff-prepare handoff-eco1 handoff-eco1-prepare clean FORCE

all: synth tile

# Tool-specific recipes
include tools/synth.mk
include tools/pnr_tile.mk
include tools/pnr_top.mk
include tools/metrics.mk
include tools/gatesim.mk
include tools/handoff.mk

# Regenerate the bench vectors when the model, the cases or the sizes change
VECTOR_INPUTS := $(wildcard model/*.py) $(wildcard tests/cases/*.json) rtl/wiq_pkg.sv

$(STAMPS)/vector_inputs: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(VECTOR_INPUTS)

build/vectors/.built: $(STAMPS)/vector_inputs
	$(PYTHON) model/gen_vectors.py
	@touch $@

vectors: build/vectors/.built

# Run the testbench on the RTL at both levels
bench: vectors
	signoff run signoff/wiq_tile.toml --only lock,design,bench --out build/bench/tile
	signoff run signoff/wiq_top.toml --only lock,design,bench --out build/bench/top

# The isobusy run raises pwr_vec_iso while bank 4 still issues, so the bench must fail it at the
# clamp check
BENCH_BINARY ?= build/signoff_top/bench/obj/bench
BENCH_PLUSARGS ?=
ISOBUSY_LOG ?= build/isobusy.log

bench-isobusy: vectors
	$(BENCH_BINARY) +test=isobusy $(BENCH_PLUSARGS) > $(ISOBUSY_LOG) 2>&1 || true
	@grep -q '^run isobusy: clk cycle [0-9]*: clamp closed on pwr_vec_iso with issue reports from' $(ISOBUSY_LOG) \
	  && grep -qx 'BENCH FAIL' $(ISOBUSY_LOG) \
	  || { cat $(ISOBUSY_LOG); echo "bench-isobusy: the bench did not fail isobusy at the clamp check"; exit 1; }
	@grep -h '^run isobusy' $(ISOBUSY_LOG)

# Run the testbench with mutants and coverage
function: vectors
	signoff run signoff/wiq_tile.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/function/tile
	signoff run signoff/wiq_top.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/function/top

# Hold each level's constraints to its limits before routing
early: synth tile-views
	signoff run signoff/wiq_tile.toml -j $(THREADS) --early build/tile/3_stitched.def --out build/early/tile
	signoff run signoff/wiq_top.toml -j $(THREADS) --early build/synth/wiq_top/synth.v --out build/early/top

# Place the tile through scan stitching, as CI does
tile-placed: build/tile/3_stitched.def

check-layout: build/tile/3_stitched.def
	$(PYTHON) flow/check_layout.py build/tile/3_stitched.def

# Rebuild every level from the RTL to GDS and sign it off
# SIGNOFF_FLAGS takes --release for the release bars, or --record to renew runs/signoff.csv.
SIGNOFF_FLAGS ?=

# Every configuration in signoff/: release 1.0, ECO 1 with its bench on the RTL of release 1.0,
# the 900 MHz grade, release 1.3 and its busy runs of release 1.3.1, release 1.4, and releases 1.4.1
# and 1.2.1, each followed by the project's own checks
signoff: signoff-1.0 signoff-eco eco1-bench-release grade-signoff lp-signoff lp131-signoff sp-signoff rp-signoff \
    rp900-signoff
	$(MAKE) grade-checks
	$(MAKE) lp-checks
	$(MAKE) lp131-checks
	$(MAKE) sp-checks
	$(MAKE) rp-checks
	$(MAKE) rp900-checks

signoff-1.0: signoff-tile signoff-top signoff-typical
	$(MAKE) final-checks

# Release 1.0: both levels with the release bars, from a clean clone, then its hand-off
release-1.0:
	$(MAKE) -j2 signoff-1.0 SIGNOFF_FLAGS=--release
	$(MAKE) handoff

# Release 1.1: the tile of release 1.0 and the ECO top, with the release bars, from a clean
# clone. The frozen layouts must rebuild to the release run's DEFs.
release-1.1:
	$(MAKE) -j2 signoff-eco SIGNOFF_FLAGS=--release
	$(MAKE) eco1-frozen-check
	$(MAKE) handoff-eco1

# Release 1.2: the 900 MHz grade with the release bars, from a clean clone, its own checks and
# its hand-off
release-1.2:
	$(MAKE) -j2 grade-signoff SIGNOFF_FLAGS=--release
	$(MAKE) grade-checks
	$(MAKE) handoff-900

# Release 1.3: both levels with the gated tile, laid out again at 850 MHz, with the release bars,
# from a clean clone, then its own checks and its hand-off
release-1.3:
	$(MAKE) -j2 lp-signoff SIGNOFF_FLAGS=--release
	$(MAKE) lp-checks
	$(MAKE) handoff-lp

# Release 1.3.1: release 1.3's layouts signed off again at workload_busy, with the release bars,
# from a clean clone: both sign-off runs of release 1.3 and both busy runs, every own check of
# release 1.3 and release 1.3.1, the digests of release 1.3's DEFs, the hand-off, and then the
# layouts of releases 1.0 to 1.2 rebuilt to their digests
release-1.3.1:
	$(MAKE) -j2 lp-signoff lp131-signoff SIGNOFF_FLAGS=--release
	$(MAKE) lp-checks
	$(MAKE) lp131-checks
	$(MAKE) handoff-lp131
	$(MAKE) release-defs-check

# Release 1.4: both levels laid out again with spare cells, with the release bars, from a clean
# clone: the four sign-off runs and their TT power and drop, every own check of releases 1.3 and
# 1.3.1 on the new layouts, the spare checks, the hand-off, and then the layouts of releases 1.0
# to 1.3 rebuilt to their digests. A failing own check does not stop the hand-off and the rebuilds:
# its status is kept in build/sp/checks.status, the recipe goes on, and the target then fails.
release-1.4:
	$(MAKE) -j2 sp-signoff SIGNOFF_FLAGS=--release
	mkdir -p $(SP)
	$(MAKE) sp-checks; echo $$? > $(SP)/checks.status
	$(MAKE) handoff-sp
	$(MAKE) release-defs-check
	@if [ "$$(cat $(SP)/checks.status)" != 0 ]; then \
	  echo "release-1.4: FAIL, make sp-checks exited $$(cat $(SP)/checks.status); its log names each failing check"; \
	  exit 1; fi
	@echo "release-1.4: PASS, every own check passed"

release: release-1.4.1 release-1.2.1

# Releases 1.0 to 1.3 must rebuild to the final DEFs of their release runs
# The grade's top is placed on the grade tile's abstract, views and GDS, so the tile is built in
# full first, and so is the gated tile under release 1.3's top. Neither GDS nor views of a top are
# built, as the digests list only the DEFs.
release-defs-check:
	$(MAKE) tile-final tile-views
	$(MAKE) top-final
	$(MAKE) eco1-final
	$(MAKE) grade-tile
	$(MAKE) grade-synth-top
	$(MAKE) top-final $(GRADE_LAYOUT)
	$(MAKE) lp-tile lp-synth-top
	$(MAKE) top-final $(LP_LAYOUT)
	sha256sum -c eco/release_1.0_defs.sha256
	sha256sum -c eco/release_1.1_defs.sha256
	sha256sum -c eco/release_1.2_defs.sha256
	sha256sum -c eco/release_1.3_defs.sha256

signoff-tile: vectors synth
	$(MAKE) tile-final tile-gds tile-views
	signoff run signoff/wiq_tile.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff_tile

signoff-top: vectors synth signoff-tile
	$(MAKE) top-final top-gds top-views
	signoff run signoff/wiq_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff_top

# Run power and drop again at the typical corner for the record, with the tile's own typical
# run under the top. The tile's run needs only its layout, so make -j2 runs it beside the top.
TYPICAL = -j 4 -D power_corner=TT --only power,ir

# The top finds a tile run only by its GDS, so the tile's typical run reads it in lvs too
TYPICAL_TILE = $(TYPICAL),lvs

signoff-typical: signoff-typical-tile signoff-typical-top

signoff-typical-tile: signoff-tile
	signoff run signoff/wiq_tile.toml $(TYPICAL_TILE) --out build/signoff_tile_tt

signoff-typical-top: signoff-top signoff-typical-tile
	signoff run signoff/wiq_top.toml $(TYPICAL) -D tile_report=build/signoff_tile_tt/report.json \
	  --out build/signoff_top_tt

# Run the project's own checks on the final layouts of both levels
final-checks:
	$(MAKE) -k metrics cells drop upf-check upf-check-bad bench-isobusy gate gate-offon-bad check-layout top-route-check \
	  GATE_TILE_NETLIST=build/tile/9_final.v GATE_TOP_DB=build/top/10_final.odb

# Count the placed instances of both levels beside the synthesized cells
CELLS_TILE ?= build/signoff_tile/layout/final.def
CELLS_TILE_SYNTH ?= build/synth/wiq_tile/synth.v
CELLS_TILE_LEF ?= build/tile/views/wiq_tile.lef
CELLS_TOP ?= build/signoff_top/layout/final.def
CELLS_TOP_SYNTH ?= build/synth/wiq_top/synth.v

cells:
	$(PYTHON) scripts/metrics/cell_count.py --tile $(CELLS_TILE) \
	  --top $(CELLS_TOP) --tile-synth $(CELLS_TILE_SYNTH) \
	  --top-synth $(CELLS_TOP_SYNTH) --tile-lef $(CELLS_TILE_LEF)

# Add each tile's own drop to the top's drop at its pins, at both power corners
DROP_TOP ?= build/signoff_top
DROP_TOP_TT ?= build/signoff_top_tt
DROP_TILE ?= build/signoff_tile
DROP_TILE_TT ?= build/signoff_tile_tt

# Name a reference pair per corner to also estimate each rail's drop at the reference's power
DROP_REFERENCE_TOP ?=
DROP_REFERENCE_TILE ?=
DROP_REFERENCE_TOP_TT ?=
DROP_REFERENCE_TILE_TT ?=
DROP_REFERENCE = $(if $(DROP_REFERENCE_TOP)$(DROP_REFERENCE_TILE),--reference-top "$(DROP_REFERENCE_TOP)" \
  --reference-tile "$(DROP_REFERENCE_TILE)")
DROP_REFERENCE_TT = $(if $(DROP_REFERENCE_TOP_TT)$(DROP_REFERENCE_TILE_TT),--reference-top "$(DROP_REFERENCE_TOP_TT)" \
  --reference-tile "$(DROP_REFERENCE_TILE_TT)")

# Or name the file that records the reference's power at both corners
DROP_REFERENCE_POWER ?=
ifneq ($(DROP_REFERENCE_POWER),)
DROP_REFERENCE = --reference-power $(DROP_REFERENCE_POWER)
DROP_REFERENCE_TT = --reference-power $(DROP_REFERENCE_POWER)
endif

drop:
	$(PYTHON) scripts/metrics/ir_tiles.py --top $(DROP_TOP) --tile $(DROP_TILE) $(DROP_REFERENCE)
	$(PYTHON) scripts/metrics/ir_tiles.py --top $(DROP_TOP_TT) --tile $(DROP_TILE_TT) $(DROP_REFERENCE_TT)

# Record release 1.1's workload power at SS and TT, against which release 1.3 scales its drop
RELEASE_1.1_POWER := eco/release_1.1_power.json

release-1.1-power:
	rm -f $(RELEASE_1.1_POWER)
	$(PYTHON) scripts/metrics/ir_tiles.py --top $(ECO1_SIGNOFF) --tile build/signoff_tile --reference-top $(ECO1_SIGNOFF) \
	  --reference-tile build/signoff_tile --write-reference-power $(RELEASE_1.1_POWER)
	$(PYTHON) scripts/metrics/ir_tiles.py --top $(ECO1_SIGNOFF_TT) --tile build/signoff_tile_tt \
	  --reference-top $(ECO1_SIGNOFF_TT) --reference-tile build/signoff_tile_tt --write-reference-power $(RELEASE_1.1_POWER)

# The runs under test serve as their own reference, then each bad reference must fail
DROP_SCALED_BAD ?= build/ir/scaled_bad

drop-scaled-bad:
	$(PYTHON) scripts/metrics/ir_tiles.py --top $(DROP_TOP) --tile $(DROP_TILE) --self-test $(DROP_SCALED_BAD)

# The measured check must pass the runs under test, then fail copies of them with each drop raised
# past its limit, and one with a rail's voltages missing
DROP_MEASURED_BAD ?= build/ir/measured_bad

drop-measured-bad:
	$(PYTHON) scripts/metrics/ir_tiles.py --top $(DROP_TOP) --tile $(DROP_TILE) --measured-self-test $(DROP_MEASURED_BAD)

# Split each level's workload power by function class and hold the sum to the sign-off total
POWER_TILE ?= build/signoff_tile
POWER_TOP ?= build/signoff_top
POWER_TILE_LEF ?= build/tile/views/wiq_tile.lef
POWER_OUT ?= build/power_classes

.PHONY: power-classes power-classes-bad release-1.1-power drop-scaled-bad drop-measured-bad

power-classes:
	$(PYTHON) scripts/metrics/power_classes.py --level tile --run $(POWER_TILE) --json $(POWER_OUT)/tile.json
	$(PYTHON) scripts/metrics/power_classes.py --level top --run $(POWER_TOP) --block-lef $(POWER_TILE_LEF) \
	  --json $(POWER_OUT)/top.json

# See the breakdown fail on each bad input
power-classes-bad:
	$(PYTHON) scripts/metrics/power_classes.py --level tile --run $(POWER_TILE) --other $(POWER_TOP) \
	  --self-test $(POWER_OUT)/bad/tile
	$(PYTHON) scripts/metrics/power_classes.py --level top --run $(POWER_TOP) --block-lef $(POWER_TILE_LEF) \
	  --other $(POWER_TILE) --self-test $(POWER_OUT)/bad/top

# Hold the power intent to the final top netlist and layout
# The netlists of releases 1.0 to 1.4 name the isolation signal otherwise than those of releases
# 1.4.1 and 1.2.1, so each release has its own intent.
UPF_BEFORE_1.4.1 := upf/wiq_top_1.0_to_1.4.upf
UPF_INTENT ?= $(UPF_BEFORE_1.4.1)
UPF_NETLIST ?= build/top/10_final.v
UPF_DEF ?= build/top/10_final.def
UPF_TILE_LEF ?= build/tile/views/wiq_tile.lef

upf-check:
	$(PYTHON) scripts/upf_check.py --upf $(UPF_INTENT) --netlist $(UPF_NETLIST) --def $(UPF_DEF) --lef $(UPF_TILE_LEF)

# See the check fail on each bad input
upf-check-bad:
	$(PYTHON) scripts/upf_check.py --self-test --upf $(UPF_INTENT) --netlist $(UPF_NETLIST) --def $(UPF_DEF) \
	  --lef $(UPF_TILE_LEF)

# Check the signed-off layouts of both levels against the commit, and take its constraints, UPF
# and pin order
HANDOFF_COMMIT ?= HEAD
HANDOFF_DIR ?= build/handoff

handoff-prepare:
	$(PYTHON) scripts/handoff.py prepare --commit $(HANDOFF_COMMIT) --work $(HANDOFF_WORK)

# Collect the hand-off views of both levels from the signed-off layouts, which are never rebuilt here
handoff: handoff-sdc
	$(PYTHON) scripts/handoff.py collect --work $(HANDOFF_WORK) --folder $(HANDOFF_DIR)

# Release 1.1: the ECO top beside the tile of release 1.0, checked and collected in the same way
HANDOFF_ECO1_DIR ?= build/handoff_eco1

handoff-eco1-prepare:
	$(PYTHON) scripts/handoff.py prepare --release 1.1 --commit $(HANDOFF_COMMIT) --work $(HANDOFF_ECO1_WORK)

handoff-eco1: handoff-eco1-sdc
	$(PYTHON) scripts/handoff.py collect --release 1.1 --work $(HANDOFF_ECO1_WORK) --folder $(HANDOFF_ECO1_DIR)

# Release 1.2: both levels of the 900 MHz grade, checked and collected in the same way
HANDOFF_900_DIR ?= build/handoff_900

.PHONY: handoff-900 handoff-900-prepare handoff-shift-check

handoff-900-prepare:
	$(PYTHON) scripts/handoff.py prepare --release 1.2 --commit $(HANDOFF_COMMIT) --work $(HANDOFF_900_WORK)

handoff-900: handoff-900-sdc
	$(PYTHON) scripts/handoff.py collect --release 1.2 --work $(HANDOFF_900_WORK) --folder $(HANDOFF_900_DIR)
	$(MAKE) handoff-shift-check HANDOFF_CHECK_DIR=$(HANDOFF_900_DIR)

# Time the hand-off's shift SDC in plain OpenSTA, which must leave endpoints untimed with the kit's
# clock gate model and none with the edited copy that the hand-off's script writes
HANDOFF_CHECK_DIR ?= build/handoff_900
HANDOFF_CHECK_CORNER ?= SS
HANDOFF_CHECK_OUT ?= $(HANDOFF_CHECK_DIR)_shift_check
HANDOFF_CHECK_LIBERTY_SCRIPT ?= $(HANDOFF_CHECK_DIR)/handoff_liberty.py
HANDOFF_CHECK_STA_SCRIPT ?= $(HANDOFF_CHECK_DIR)/handoff_shift_check.tcl
HANDOFF_CHECK_RUN = SHIFT_CHECK_DIR=$(HANDOFF_CHECK_DIR) SHIFT_CHECK_CORNER=$(HANDOFF_CHECK_CORNER) \
  sta -no_init -exit $(HANDOFF_CHECK_STA_SCRIPT)
HANDOFF_CHECK_SHOW = grep -E '^handoff_shift_check: [^ ]'

handoff-shift-check:
	@mkdir -p $(HANDOFF_CHECK_OUT)
	$(PYTHON) $(HANDOFF_CHECK_LIBERTY_SCRIPT) $(HANDOFF_CHECK_OUT)/liberty
	$(HANDOFF_CHECK_RUN) > $(HANDOFF_CHECK_OUT)/unedited.log 2>&1; status=$$?; \
	  $(HANDOFF_CHECK_SHOW) $(HANDOFF_CHECK_OUT)/unedited.log; \
	  test $$status -eq 1 && grep -Eq '^handoff_shift_check: FAIL, [1-9][0-9]* unconstrained' $(HANDOFF_CHECK_OUT)/unedited.log
	SHIFT_CHECK_LIBERTY=$(HANDOFF_CHECK_OUT)/liberty $(HANDOFF_CHECK_RUN) > $(HANDOFF_CHECK_OUT)/edited.log 2>&1; \
	  status=$$?; $(HANDOFF_CHECK_SHOW) $(HANDOFF_CHECK_OUT)/edited.log; \
	  test $$status -eq 0 && grep -q '^handoff_shift_check: PASS, 0 unconstrained' $(HANDOFF_CHECK_OUT)/edited.log
	@echo "handoff-shift-check: PASS, $(HANDOFF_CHECK_DIR) at $(HANDOFF_CHECK_CORNER) fails with the kit's model and passes with the edited one"

# ECO 1 on release 1.0: the patched copy of the sources
# The released RTL, testbench, model and cases stay as they are. The copy takes the RTL patch and
# the testbench patch, and the release copy takes the testbench patch alone, so that the new
# expectations can be seen to fail on the RTL of release 1.0.
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_RELEASE_SRC := $(ECO1)/release_src
ECO1_RTL_PATCH := eco/eco1_rtl.patch
ECO1_BENCH_PATCH := eco/eco1_bench.patch
ECO1_SOURCES := $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard model/*.py) $(wildcard tests/cases/*.json) \
                $(wildcard constraints/*.sdc) $(wildcard eco/eco1_*.patch) scripts/eco_copy.sh

.PHONY: eco1-src eco1-vectors eco1-bench eco1-bench-release

$(STAMPS)/eco1_inputs: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO1_SOURCES)

# Synthesis of the copy follows its RTL alone
$(STAMPS)/eco1_rtl: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(wildcard rtl/*.sv) $(ECO1_RTL_PATCH)

$(ECO1_SRC)/.applied: $(STAMPS)/eco1_inputs
	bash scripts/eco_copy.sh $(ECO1_SRC) $(ECO1_RTL_PATCH) $(wildcard $(ECO1_BENCH_PATCH))
	@touch $@

$(ECO1_RELEASE_SRC)/.applied: $(STAMPS)/eco1_inputs
	bash scripts/eco_copy.sh $(ECO1_RELEASE_SRC) $(wildcard $(ECO1_BENCH_PATCH))
	@touch $@

eco1-src: $(ECO1_SRC)/.applied $(ECO1_RELEASE_SRC)/.applied

# Vectors from the patched model and cases, which the benches of both copies read
# The patched bench reads them from this one folder, so it holds the vectors of one clk period
# at a time: 1176 ps for release 1.1, 1110 ps for the 900 MHz grade. A marker names the period,
# and a run that needs the other period writes them again.
ECO1_VECTORS := $(ECO1)/vectors
ECO1_PERIOD_PS ?= 1176

$(ECO1_VECTORS)/.built_$(ECO1_PERIOD_PS): $(ECO1_SRC)/.applied
	rm -rf $(ECO1_VECTORS)
	WIQ_CLK_PERIOD_PS=$(ECO1_PERIOD_PS) $(PYTHON) $(ECO1_SRC)/model/gen_vectors.py --out $(ECO1_VECTORS)
	@touch $@

eco1-vectors: $(ECO1_VECTORS)/.built_$(ECO1_PERIOD_PS)

# Hold the vectors of releases 1.0 and 1.1 to their digests
vectors-1176-check: vectors
	$(MAKE) eco1-vectors ECO1_PERIOD_PS=1176
	sha256sum --strict --quiet -c eco/release_1.1_vectors.sha256
	@echo "vectors-1176-check: every vector file at 1176 ps equals release 1.1"

# The patched bench on the patched RTL
eco1-bench: eco1-src
	bash scripts/with_vectors.sh 1176 signoff run signoff/wiq_top_eco1.toml --only lock,design,bench --out $(ECO1)/bench

# The patched bench on the RTL of release 1.0 must fail: each run at its first cycle with exactly
# one group free, where release 1.0 raises cred_hold, and the groups and rst runs must get there.
# Every run without such a cycle must pass, which shows that the bench patch alone changes nothing
# else.
ECO1_RELEASE_BENCH := $(ECO1)/bench_release

eco1-bench-release: eco1-src
	bash scripts/with_vectors.sh 1176 signoff run signoff/wiq_top_eco1_release.toml --only design,bench \
	  --out $(ECO1_RELEASE_BENCH) > $(ECO1_RELEASE_BENCH).log 2>&1 || true
	$(PYTHON) scripts/eco1_release_check.py --design designs/wiq_top_eco1_release.json \
	  --logs $(ECO1_RELEASE_BENCH)/bench --vectors $(ECO1_VECTORS) --must-fail groups rst \
	  || { tail -n 30 $(ECO1_RELEASE_BENCH).log; exit 1; }

include tools/eco.mk

# Speed grade 900 MHz (release 1.2)
# The function of release 1.1 laid out again at a clk period of 1110 ps. Its mode files and
# settings carry the suffix _900 and WIQ_GRADE chooses them. Its results go to build/g900, and
# every 850 MHz target keeps its own.
GRADE := build/g900
GRADE_LAYOUT = WIQ_GRADE=900 TILE_DIR=$(GRADE)/tile TILE_NETLIST=$(GRADE)/synth/wiq_tile/synth.v \
  TILE_SDC=constraints/wiq_tile_func_900.sdc TILE_PICTURE=runs/wiq_tile_900.png \
  TOP_DIR=$(GRADE)/top TOP_NETLIST=$(GRADE)/synth/wiq_top/synth.v TILE_GDS=$(GRADE)/tile/wiq_tile.gds \
  TOP_PICTURE=runs/wiq_top_900_placed.png TOP_ROUTED_PICTURE=runs/wiq_top_900.png \
  TILE_GRADE_FILES="flow/tile/grade_900.tcl flow/tile/pins_release_1.1.csv flow/common/pin_table.tcl \
    flow/common/vt_recovery.tcl" \
  TOP_GRADE_FILES="flow/top/grade_900.tcl flow/top/pins_release_1.1.csv flow/common/pin_table.tcl \
    flow/common/vt_recovery.tcl"

include tools/grade.mk

.PHONY: grade-tile grade-tile-placed grade-tile-views grade-top grade-top-placed

# Lay out the tile, then the top on the tile's final views
grade-tile-placed: grade-synth-tile
	$(MAKE) tile $(GRADE_LAYOUT)

grade-tile: grade-synth-tile
	$(MAKE) tile-final tile-gds tile-views $(GRADE_LAYOUT)

# The tile's views and the top's copy of its abstract, for the top's early check
grade-tile-views: grade-tile
	$(MAKE) $(GRADE)/top/tile/wiq_tile.lef $(GRADE_LAYOUT)

grade-top-placed: grade-synth-top grade-tile
	$(MAKE) top $(GRADE_LAYOUT)

grade-top: grade-synth-top grade-tile
	$(MAKE) top-final top-gds top-views $(GRADE_LAYOUT)

# Sign off each level of the grade on vectors made at its own period
.PHONY: grade-signoff grade-signoff-tile grade-signoff-top grade-signoff-typical

grade-signoff-tile: grade-tile eco1-src
	bash scripts/with_vectors.sh 1110 signoff run signoff/wiq_tile_900.toml -j $(THREADS) $(SIGNOFF_FLAGS) \
	  --out $(GRADE)/signoff_tile

grade-signoff-top: grade-top grade-signoff-tile
	bash scripts/with_vectors.sh 1110 signoff run signoff/wiq_top_900.toml -j $(THREADS) $(SIGNOFF_FLAGS) \
	  --out $(GRADE)/signoff_top

# Run power and drop again at the typical corner for the record, with the tile's own typical run
grade-signoff-typical: grade-signoff-top
	bash scripts/with_vectors.sh 1110 signoff run signoff/wiq_tile_900.toml $(TYPICAL_TILE) --out $(GRADE)/signoff_tile_tt
	bash scripts/with_vectors.sh 1110 signoff run signoff/wiq_top_900.toml $(TYPICAL) \
	  -D tile_report=$(GRADE)/signoff_tile_tt/report.json --out $(GRADE)/signoff_top_tt

grade-signoff: grade-signoff-tile grade-signoff-top grade-signoff-typical

# Run the project's own checks on the grade's final layouts, with the bench on vectors at 1110 ps
GRADE_CHECKS = WIQ_GRADE=900 TILE_SIGNOFF=$(GRADE)/signoff_tile TOP_SIGNOFF=$(GRADE)/signoff_top \
  METRICS_DIR=$(GRADE)/metrics METRICS_TILE_START=$(GRADE)/tile/1_floorplan.def \
  METRICS_TILE_LEF=$(GRADE)/tile/views/wiq_tile.lef FLAT_PERIOD_PS=1110 \
  CELLS_TILE=$(GRADE)/signoff_tile/layout/final.def CELLS_TILE_SYNTH=$(GRADE)/synth/wiq_tile/synth.v \
  CELLS_TILE_LEF=$(GRADE)/tile/views/wiq_tile.lef CELLS_TOP=$(GRADE)/signoff_top/layout/final.def \
  CELLS_TOP_SYNTH=$(GRADE)/synth/wiq_top/synth.v DROP_TOP=$(GRADE)/signoff_top DROP_TOP_TT=$(GRADE)/signoff_top_tt \
  DROP_TILE=$(GRADE)/signoff_tile DROP_TILE_TT=$(GRADE)/signoff_tile_tt \
  UPF_NETLIST=$(GRADE)/top/10_final.v UPF_DEF=$(GRADE)/top/10_final.def UPF_TILE_LEF=$(GRADE)/tile/views/wiq_tile.lef \
  BENCH_BINARY=$(GRADE)/signoff_top/bench/obj/bench BENCH_PLUSARGS=+period_ns=1.11 ISOBUSY_LOG=$(GRADE)/isobusy.log \
  GATE_DIR=$(GRADE)/gatesim GATE_TILE_NETLIST=$(GRADE)/tile/9_final.v GATE_TILE_LEF=$(GRADE)/tile/views/wiq_tile.lef \
  GATE_TOP_DB=$(GRADE)/top/10_final.odb

.PHONY: grade-checks grade-layout-check grade-classes grade-shares grade-pin-order-check grade-bench-period

grade-checks:
	bash scripts/with_vectors.sh 1110 $(MAKE) -k metrics cells drop upf-check upf-check-bad bench-isobusy gate \
	  gate-offon-bad grade-layout-check grade-classes grade-shares grade-pin-order-check $(GRADE_CHECKS)
	$(MAKE) grade-bench-period

# Hold both final layouts to the floorplan, pin and scan targets
grade-layout-check:
	$(PYTHON) flow/check_layout.py $(GRADE)/tile/9_final.def
	WIQ_GRADE=900 TILE_LEF=$(GRADE)/top/tile/wiq_tile.lef $(PYTHON) flow/check_layout.py $(GRADE)/top/10_final.def \
	  --level top --settings flow/top/config.tcl --limits signoff/wiq_top.limits.toml

# Report the worst path of each class at placement and on the final layouts
grade-classes:
	$(MAKE) path-classes $(GRADE_LAYOUT) CLASS_TILE_STAGES="3_stitched 9_final" CLASS_TOP_STAGES="4_place 10_final"

# Measure the tile budgets that the placed top needs, and time its wakeup paths with LVT alone
grade-shares:
	$(MAKE) top-tile-shares top-wakeup-lvt $(GRADE_LAYOUT)

# The grade's final top must give the committed pin order
grade-pin-order-check:
	$(PYTHON) flow/top/pin_order.py $(GRADE)/top/10_final.def -o $(GRADE)/pin_order.rst
	cmp doc/pin_order.rst $(GRADE)/pin_order.rst
	@echo "grade-pin-order-check: the grade's final top gives doc/pin_order.rst unchanged"

# The grade's bench must refuse the vectors of 1176 ps
grade-bench-period:
	bash scripts/with_vectors.sh 1176 sh -c '$(GRADE)/signoff_top/bench/obj/bench +test=workload +period_ns=1.11 \
	  > $(GRADE)/bench_period.log 2>&1 || true'
	@grep -q "clk period 1110 ps differs from the vectors' 1176 ps" $(GRADE)/bench_period.log \
	  && grep -qx 'BENCH FAIL' $(GRADE)/bench_period.log \
	  || { cat $(GRADE)/bench_period.log; echo "grade-bench-period: the bench took vectors of another period"; exit 1; }
	@grep -h '^run workload' $(GRADE)/bench_period.log
	@echo "grade-bench-period: the grade's bench refuses the vectors of 1176 ps"


# Power recovery at 850 MHz (release 1.3)
# The function of release 1.1 with entry-slice wakeup gating in the tile, laid out again at both
# levels for less power. The gating patch is applied after ECO 1's patches to a copy. Its layout
# settings carry the suffix _lp and WIQ_SETTINGS chooses them, and its results go to build/lp.
LP := build/lp
LP_SRC := $(LP)/src
LP_RTL_PATCH := eco/gating_rtl.patch
LP_SOURCES := $(ECO1_SOURCES) $(LP_RTL_PATCH)

.PHONY: lp-src

$(STAMPS)/lp_inputs: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(LP_SOURCES)

$(STAMPS)/lp_rtl: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(wildcard rtl/*.sv) $(ECO1_RTL_PATCH) $(LP_RTL_PATCH)

$(LP_SRC)/.applied: $(STAMPS)/lp_inputs
	bash scripts/eco_copy.sh $(LP_SRC) $(ECO1_RTL_PATCH) $(ECO1_BENCH_PATCH) $(LP_RTL_PATCH)
	@touch $@

lp-src: $(LP_SRC)/.applied

# The gating assertion must pass the gated tile and stop a forced-on enable, an enable from the
# valid bits alone and a forced-off enable, each patched into a copy of the gated sources
LP_GATING_BAD ?= $(LP)/gating_bad

.PHONY: lp-gating-bad

lp-gating-bad: $(LP_SRC)/.applied
	bash scripts/with_vectors.sh 1176 bash scripts/gating_bad.sh $(LP_SRC) $(LP_GATING_BAD) on valid off

# The top's bench must pass slice_wake on the gated RTL and fail it with src0_ready_q or src1_ready_q
# of entry 30 stuck ready in the waiting term, in u_tile5 or u_tile1, each patched into a copy
LP_SURVIVOR_BAD ?= $(LP)/survivor_bad
LP_SURVIVORS := tile5_src0 tile5_src1 tile1_src0 tile1_src1

.PHONY: lp-survivor-bad

lp-survivor-bad: $(LP_SRC)/.applied
	bash scripts/with_vectors.sh 1176 bash scripts/survivor_bad.sh $(LP_SRC) $(LP_SURVIVOR_BAD) $(LP_SURVIVORS)

# Proof copies of the gated RTL
# The good copy has every slice enabled and must equal release 1.1. The bad copy also holds
# slice 4 off and must be found unequal, which shows that the proof can fail.
LP_EQ := build/eq
LP_PROOF_PATCH := eco/gating_proof.patch
LP_PROOF_BAD_PATCH := eco/gating_proof_bad.patch

.PHONY: lp-proof-src

$(STAMPS)/lp_proof_inputs: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(LP_SOURCES) $(LP_PROOF_PATCH) $(LP_PROOF_BAD_PATCH)

$(LP_EQ)/proof/src/.applied: $(STAMPS)/lp_proof_inputs
	bash scripts/eco_copy.sh $(@D) $(ECO1_RTL_PATCH) $(ECO1_BENCH_PATCH) $(LP_RTL_PATCH) $(LP_PROOF_PATCH)
	@touch $@

$(LP_EQ)/proof_bad/src/.applied: $(STAMPS)/lp_proof_inputs
	bash scripts/eco_copy.sh $(@D) $(ECO1_RTL_PATCH) $(ECO1_BENCH_PATCH) $(LP_RTL_PATCH) $(LP_PROOF_PATCH) \
	  $(LP_PROOF_BAD_PATCH)
	@touch $@

lp-proof-src: $(LP_EQ)/proof/src/.applied $(LP_EQ)/proof_bad/src/.applied

include tools/lp.mk

# Layout of release 1.3: the gated tile, then the top on the tile's final views
LP_LAYOUT = WIQ_SETTINGS=lp TILE_DIR=$(LP)/tile TILE_NETLIST=$(LP_SYNTH)/wiq_tile/synth.v \
  TILE_PICTURE=runs/wiq_tile_lp.png TOP_DIR=$(LP)/top TOP_NETLIST=$(ECO1_SYNTH)/synth.v \
  TILE_GDS=$(LP)/tile/wiq_tile.gds TOP_PICTURE=runs/wiq_top_lp_placed.png TOP_ROUTED_PICTURE=runs/wiq_top_lp.png \
  TILE_GRADE_FILES="flow/tile/settings_lp.tcl flow/tile/pins_release_1.1.csv flow/common/pin_table.tcl \
    flow/common/vt_recovery.tcl" \
  TOP_GRADE_FILES="flow/top/settings_lp.tcl flow/top/pins_release_1.1.csv flow/common/pin_table.tcl \
    flow/common/vt_recovery.tcl"

.PHONY: lp-tile lp-tile-placed lp-tile-views lp-top lp-top-placed

lp-tile-placed: lp-synth-tile
	$(MAKE) tile $(LP_LAYOUT)

lp-tile: lp-synth-tile
	$(MAKE) tile-final tile-gds tile-views $(LP_LAYOUT)

lp-tile-views: lp-tile
	$(MAKE) $(LP)/top/tile/wiq_tile.lef $(LP_LAYOUT)

lp-top-placed: lp-synth-top lp-tile
	$(MAKE) top $(LP_LAYOUT)

lp-top: lp-synth-top lp-tile
	$(MAKE) top-final top-gds top-views $(LP_LAYOUT)

# Sign off each level of release 1.3 on vectors made at 1176 ps, the same as release 1.1's
.PHONY: lp-signoff lp-signoff-tile lp-signoff-top lp-signoff-typical

lp-signoff-tile: lp-tile lp-src
	bash scripts/with_vectors.sh 1176 signoff run signoff/wiq_tile_lp.toml -j $(THREADS) $(SIGNOFF_FLAGS) \
	  --out $(LP)/signoff_tile

lp-signoff-top: lp-top lp-signoff-tile
	bash scripts/with_vectors.sh 1176 signoff run signoff/wiq_top_lp.toml -j $(THREADS) $(SIGNOFF_FLAGS) \
	  --out $(LP)/signoff_top

# Run power and drop again at the typical corner for the record, with the tile's own typical run
lp-signoff-typical: lp-signoff-top
	bash scripts/with_vectors.sh 1176 signoff run signoff/wiq_tile_lp.toml $(TYPICAL_TILE) --out $(LP)/signoff_tile_tt
	bash scripts/with_vectors.sh 1176 signoff run signoff/wiq_top_lp.toml $(TYPICAL) \
	  -D tile_report=$(LP)/signoff_tile_tt/report.json --out $(LP)/signoff_top_tt

lp-signoff: lp-signoff-tile lp-signoff-top lp-signoff-typical

# Run the project's own checks on the layouts of release 1.3
LP_CHECKS = TILE_SIGNOFF=$(LP)/signoff_tile TOP_SIGNOFF=$(LP)/signoff_top FLAT_SETUP_MARGIN_PS=20 \
  METRICS_DIR=$(LP)/metrics METRICS_TILE_START=$(LP)/tile/1_floorplan.def METRICS_TILE_LEF=$(LP)/tile/views/wiq_tile.lef \
  CELLS_TILE=$(LP)/signoff_tile/layout/final.def CELLS_TILE_SYNTH=$(LP_SYNTH)/wiq_tile/synth.v \
  CELLS_TILE_LEF=$(LP)/tile/views/wiq_tile.lef CELLS_TOP=$(LP)/signoff_top/layout/final.def \
  CELLS_TOP_SYNTH=$(ECO1_SYNTH)/synth.v DROP_TOP=$(LP)/signoff_top DROP_TOP_TT=$(LP)/signoff_top_tt \
  DROP_TILE=$(LP)/signoff_tile DROP_TILE_TT=$(LP)/signoff_tile_tt \
  UPF_NETLIST=$(LP)/top/10_final.v UPF_DEF=$(LP)/top/10_final.def UPF_TILE_LEF=$(LP)/tile/views/wiq_tile.lef \
  BENCH_BINARY=$(LP)/signoff_top/bench/obj/bench ISOBUSY_LOG=$(LP)/isobusy.log \
  GATE_DIR=$(LP)/gatesim GATE_TILE_NETLIST=$(LP)/tile/9_final.v GATE_TILE_LEF=$(LP)/tile/views/wiq_tile.lef \
  GATE_TOP_DB=$(LP)/top/10_final.odb POWER_TILE=$(LP)/signoff_tile POWER_TOP=$(LP)/signoff_top \
  POWER_TILE_LEF=$(LP)/top/tile/wiq_tile.lef POWER_OUT=$(LP)/power_classes \
  DROP_REFERENCE_POWER=$(RELEASE_1.1_POWER) DROP_SCALED_BAD=$(LP)/drop_scaled_bad CLOCK_CORNERS="ss tt ff"

.PHONY: lp-checks lp-layout-check lp-pin-order-check lp-power-classes

lp-checks:
	bash scripts/with_vectors.sh 1176 $(MAKE) -k metrics cells drop drop-scaled-bad upf-check upf-check-bad \
	  bench-isobusy gate gate-offon-bad lp-gating-bad lp-gated-share lp-proof lp-proof-bad lp-equiv-tile lp-equiv-placed \
	  lp-tile-equiv lp-layout-check lp-pin-order-check lp-power-classes $(LP_CHECKS)

# Hold both final layouts to the floorplan, pin and scan targets
lp-layout-check:
	$(PYTHON) flow/check_layout.py $(LP)/tile/9_final.def
	TILE_LEF=$(LP)/top/tile/wiq_tile.lef $(PYTHON) flow/check_layout.py $(LP)/top/10_final.def \
	  --level top --settings flow/top/config.tcl --limits signoff/wiq_top.limits.toml

# The final top of release 1.3 must give the committed pin order
lp-pin-order-check:
	$(PYTHON) flow/top/pin_order.py $(LP)/top/10_final.def -o $(LP)/pin_order.rst
	cmp doc/pin_order.rst $(LP)/pin_order.rst
	@echo "lp-pin-order-check: the final top of release 1.3 gives doc/pin_order.rst unchanged"

# Split the power of both levels by class at SS and TT
lp-power-classes:
	$(MAKE) power-classes power-classes-bad $(LP_CHECKS)
	$(MAKE) power-classes $(LP_CHECKS) POWER_TILE=$(LP)/signoff_tile_tt POWER_TOP=$(LP)/signoff_top_tt \
	  POWER_OUT=$(LP)/power_classes/tt

# Lever runs of release 1.3, each laid out in a folder of its own from the same netlists, its power
# taken by the sign-off command's power check at SS and split by class. The tile's runs take back
# the clock clusters, then the recovery too; the top's runs, on the final tile, take back the
# clock clusters, then the recovery too. The last lever of each level is release 1.3's own layout.
# The top's run bufx2 adds BUFx2 wakeup repeaters to release 1.3, a lever that was not taken.
LP_LEVERS ?= $(LP)/levers
LP_TILE_LEVERS := gating recovery
LP_TOP_LEVERS := relaid recovery bufx2

.PHONY: lp-levers lp-levers-tile lp-levers-top

lp-levers-tile: lp-tile lp-src
	@for lever in $(LP_TILE_LEVERS); do \
	  dir=$(LP_LEVERS)/tile_$$lever; \
	  TILE_TRIAL_SETTINGS=flow/levers/tile_$$lever.tcl $(MAKE) tile-final $(LP_LAYOUT) TILE_DIR=$$dir \
	    TILE_PICTURE=$$dir/wiq_tile.png \
	    TILE_GRADE_FILES="flow/tile/settings_lp.tcl flow/tile/pins_release_1.1.csv flow/common/pin_table.tcl \
	      flow/common/vt_recovery.tcl flow/levers/tile_$$lever.tcl" || exit 1; \
	  bash scripts/with_vectors.sh 1176 signoff run signoff/wiq_tile_lp.toml --only power -D tile_layout=$$dir \
	    --out $(LP_LEVERS)/signoff_tile_$$lever || exit 1; \
	  $(PYTHON) scripts/metrics/power_classes.py --level tile --run $(LP_LEVERS)/signoff_tile_$$lever \
	    --json $(LP_LEVERS)/tile_$$lever.json || exit 1; \
	done

lp-levers-top: lp-top
	@for lever in $(LP_TOP_LEVERS); do \
	  dir=$(LP_LEVERS)/top_$$lever; \
	  TOP_TRIAL_SETTINGS=$(abspath flow/levers/top_$$lever.tcl) $(MAKE) top-final $(LP_LAYOUT) TOP_DIR=$$dir \
	    TOP_PICTURE=$$dir/wiq_top_placed.png TOP_ROUTED_PICTURE=$$dir/wiq_top.png \
	    TOP_GRADE_FILES="flow/top/settings_lp.tcl flow/top/pins_release_1.1.csv flow/common/pin_table.tcl \
	      flow/common/vt_recovery.tcl flow/levers/top_$$lever.tcl" || exit 1; \
	  bash scripts/with_vectors.sh 1176 bash scripts/lever_top_power.sh $$dir $(LP_LEVERS)/signoff_top_$$lever || exit 1; \
	  $(PYTHON) scripts/metrics/power_classes.py --level top --run $(LP_LEVERS)/signoff_top_$$lever \
	    --block-lef $(LP)/tile/views/wiq_tile.lef --json $(LP_LEVERS)/top_$$lever.json || exit 1; \
	done

lp-levers: lp-levers-tile lp-levers-top

# Hand-off of release 1.3, checked and collected as that of release 1.2, with the mode files at 1.176 ns
HANDOFF_LP_DIR ?= build/handoff_lp
HANDOFF_LP_RELEASE ?= 1.3

.PHONY: handoff-lp handoff-lp-prepare handoff-lp131

handoff-lp-prepare:
	$(PYTHON) scripts/handoff.py prepare --release $(HANDOFF_LP_RELEASE) --commit $(HANDOFF_COMMIT) --work $(HANDOFF_LP_WORK)

handoff-lp: handoff-lp-sdc
	$(PYTHON) scripts/handoff.py collect --release $(HANDOFF_LP_RELEASE) --work $(HANDOFF_LP_WORK) \
	  --folder $(HANDOFF_LP_DIR)
	$(MAKE) handoff-shift-check HANDOFF_CHECK_DIR=$(HANDOFF_LP_DIR)

# Release 1.3.1 hands off release 1.3's views and constraints, once the busy runs have passed too,
# with its integration notes
handoff-lp131:
	$(MAKE) handoff-lp HANDOFF_LP_RELEASE=1.3.1 HANDOFF_LP_WORK=build/handoff_lp131_work HANDOFF_LP_DIR=build/handoff_lp131

# Power at waiting workloads (release 1.3.1)
# Release 1.3's layouts, netlists and views, unchanged, signed off at the most active full-issue
# workload, workload_busy, with design descriptions of their own. The power of workload_mix is
# taken from the same configurations with power_workload = workload_mix, at SS and TT.
LP131_TILE := $(LP)/signoff_tile_busy
LP131_TOP := $(LP)/signoff_top_busy
MIX_TILE := $(LP)/signoff_tile_mix
MIX_TOP := $(LP)/signoff_top_mix
POWER_ONLY = -j 4 --only power
MIX = -D power_workload=workload_mix

.PHONY: lp131-signoff lp131-signoff-tile lp131-signoff-top lp131-signoff-typical lp131-power-mix

lp131-signoff-tile: lp-tile lp-src
	bash scripts/with_vectors.sh 1176 signoff run signoff/wiq_tile_lp_busy.toml -j $(THREADS) $(SIGNOFF_FLAGS) \
	  --out $(LP131_TILE)

lp131-signoff-top: lp-top lp131-signoff-tile
	bash scripts/with_vectors.sh 1176 signoff run signoff/wiq_top_lp_busy.toml -j $(THREADS) $(SIGNOFF_FLAGS) \
	  --out $(LP131_TOP)

# Power and drop again at the typical corner, with the busy tile's own typical run under the top
lp131-signoff-typical: lp131-signoff-top
	bash scripts/with_vectors.sh 1176 signoff run signoff/wiq_tile_lp_busy.toml $(TYPICAL_TILE) --out $(LP131_TILE)_tt
	bash scripts/with_vectors.sh 1176 signoff run signoff/wiq_top_lp_busy.toml $(TYPICAL) \
	  -D tile_report=$(LP131_TILE)_tt/report.json --out $(LP131_TOP)_tt

# The power of workload_mix at SS and TT, the top counting each tile with the mix tile's own run
# The top finds a tile run only by its GDS, so the tile's runs read it in lvs too.
# The pattern targets stay out of .PHONY, which make would not match against a pattern.
mix_suffix = $(if $(filter TT,$(1)),_tt)

lp131-power-mix: lp131-power-mix-SS lp131-power-mix-TT

lp131-power-mix-%: lp-top lp-src
	bash scripts/with_vectors.sh 1176 signoff run signoff/wiq_tile_lp_busy.toml $(POWER_ONLY),lvs $(MIX) -D power_corner=$* \
	  --out $(MIX_TILE)$(call mix_suffix,$*)
	bash scripts/with_vectors.sh 1176 signoff run signoff/wiq_top_lp_busy.toml $(POWER_ONLY) $(MIX) -D power_corner=$* \
	  -D tile_report=$(MIX_TILE)$(call mix_suffix,$*)/report.json --out $(MIX_TOP)$(call mix_suffix,$*)

lp131-signoff: lp131-signoff-tile lp131-signoff-top lp131-signoff-typical lp131-power-mix

# Run the own checks of release 1.3.1: the drop measured at the busy power at SS and TT, with no
# scaling, the power by class of the busy and mix workloads, the waiting cases on the gated RTL,
# the top slice held off, the locked vectors and the DEFs of release 1.3
LP131_CHECKS = DROP_TOP=$(LP131_TOP) DROP_TOP_TT=$(LP131_TOP)_tt DROP_TILE=$(LP131_TILE) DROP_TILE_TT=$(LP131_TILE)_tt \
  POWER_TILE_LEF=$(LP)/top/tile/wiq_tile.lef DROP_MEASURED_BAD=$(LP)/drop_measured_bad

.PHONY: lp131-checks lp131-power-classes lp131-defs-check vectors-key-check

lp131-checks:
	bash scripts/with_vectors.sh 1176 $(MAKE) -k drop drop-measured-bad lp131-power-classes lp131-share lp131-busy-check \
	  lp131-busy-check-bad lp131-slice-off vectors-1176-check vectors-key-check lp131-defs-check $(LP131_CHECKS)

lp131-power-classes:
	$(MAKE) power-classes $(LP131_CHECKS) POWER_TILE=$(LP131_TILE) POWER_TOP=$(LP131_TOP) POWER_OUT=$(LP)/power_classes_busy
	$(MAKE) power-classes $(LP131_CHECKS) POWER_TILE=$(LP131_TILE)_tt POWER_TOP=$(LP131_TOP)_tt \
	  POWER_OUT=$(LP)/power_classes_busy/tt
	$(MAKE) power-classes $(LP131_CHECKS) POWER_TILE=$(MIX_TILE) POWER_TOP=$(MIX_TOP) POWER_OUT=$(LP)/power_classes_mix
	$(MAKE) power-classes $(LP131_CHECKS) POWER_TILE=$(MIX_TILE)_tt POWER_TOP=$(MIX_TOP)_tt \
	  POWER_OUT=$(LP)/power_classes_mix/tt

lp131-defs-check:
	sha256sum -c eco/release_1.3_defs.sha256

# The generator must refuse a traffic key it does not know: the workload case with "noise"
# misspelt, in a copy of the generator's root
KEY_CHECK := build/key_check

vectors-key-check:
	rm -rf $(KEY_CHECK)
	@mkdir -p $(KEY_CHECK)/rtl $(KEY_CHECK)/tests/cases
	cp -r model $(KEY_CHECK)/
	cp rtl/wiq_pkg.sv $(KEY_CHECK)/rtl/
	sed 's/"noise":/"noize":/' tests/cases/workload.json > $(KEY_CHECK)/tests/cases/workload.json
	@status=0; cd $(KEY_CHECK) && $(PYTHON) model/gen_vectors.py workload > generate.log 2>&1 || status=$$?; \
	tail -1 generate.log; \
	if [ $$status -ne 0 ] && grep -q 'unknown traffic key noize' generate.log; then \
	  echo "vectors-key-check: PASS, the generator refuses the unknown key noize"; \
	else \
	  echo "vectors-key-check: FAIL, exit $$status without refusing the key; see $(KEY_CHECK)/generate.log"; exit 1; \
	fi

# Checks of the waiting workloads (release 1.3.1)
# The checks read the logs of make lp131-share as they stand, and the vectors under their lock.
BUSY_CHECK = bash scripts/with_vectors.sh 1176 $(PYTHON) scripts/busy_check.py --vectors $(ECO1_VECTORS)

.PHONY: lp131-busy-check lp131-busy-check-bad

# Hold workload_busy to full issue, at most 2% gated and tag buses as busy as the workload's
lp131-busy-check:
	$(BUSY_CHECK) --log $(LP_WAITING)/workload_busy.log --mix $(LP_WAITING)/workload_mix.log

# See the check fail the workload for its gating alone, then on bad inputs of its own
lp131-busy-check-bad:
	$(BUSY_CHECK) --log $(LP_WAITING)/workload.log --case workload --expect gated
	$(BUSY_CHECK) --log $(LP_WAITING)/workload_busy.log --self-test $(LP_WAITING)/self_test

# Spare cells for metal-only changes (release 1.4)
# Release 1.3's netlists laid out again at both levels with spare groups on the sites of a table
# for each level. Its settings carry the suffix _sp and take those of release 1.3 first, and its
# results go to build/sp.
SP := build/sp
SP_LAYOUT = WIQ_SETTINGS=sp TILE_DIR=$(SP)/tile TILE_NETLIST=$(LP_SYNTH)/wiq_tile/synth.v \
  TILE_PICTURE=runs/wiq_tile_sp.png TOP_DIR=$(SP)/top TOP_NETLIST=$(ECO1_SYNTH)/synth.v \
  TILE_GDS=$(SP)/tile/wiq_tile.gds TOP_PICTURE=runs/wiq_top_sp_placed.png TOP_ROUTED_PICTURE=runs/wiq_top_sp.png \
  TILE_GRADE_FILES="flow/tile/settings_sp.tcl flow/tile/settings_lp.tcl flow/tile/spares.csv flow/common/spares.tcl \
    flow/common/scan_enable.tcl \
    flow/tile/pins_release_1.1.csv flow/common/pin_table.tcl flow/common/vt_recovery.tcl" \
  TOP_GRADE_FILES="flow/top/settings_sp.tcl flow/top/settings_lp.tcl flow/top/spares.csv flow/common/spares.tcl \
    flow/common/scan_enable.tcl \
    flow/top/pins_release_1.1.csv flow/common/pin_table.tcl flow/common/vt_recovery.tcl"

.PHONY: sp-tile sp-tile-placed sp-top sp-top-placed

sp-tile-placed: lp-synth-tile
	$(MAKE) $(SP)/tile/3_stitched.def $(SP_LAYOUT)

sp-tile: lp-synth-tile
	$(MAKE) tile-final tile-gds tile-views $(SP_LAYOUT)

sp-top-placed: lp-synth-top sp-tile
	$(MAKE) $(SP)/top/4_place.def $(SP_LAYOUT)

sp-top: lp-synth-top sp-tile
	$(MAKE) top-final top-gds top-views $(SP_LAYOUT)

# Sign off each level of release 1.4 on workload and on workload_busy, on vectors made at 1176 ps
SP_TILE := $(SP)/signoff_tile
SP_TOP := $(SP)/signoff_top
SP_TILE_BUSY := $(SP)/signoff_tile_busy
SP_TOP_BUSY := $(SP)/signoff_top_busy

.PHONY: sp-signoff sp-signoff-tile sp-signoff-top sp-signoff-busy-tile sp-signoff-busy-top sp-signoff-typical

sp-signoff-tile: sp-tile lp-src
	bash scripts/with_vectors.sh 1176 signoff run signoff/wiq_tile_sp.toml -j $(THREADS) $(SIGNOFF_FLAGS) \
	  --out $(SP_TILE)

sp-signoff-top: sp-top sp-signoff-tile
	bash scripts/with_vectors.sh 1176 signoff run signoff/wiq_top_sp.toml -j $(THREADS) $(SIGNOFF_FLAGS) \
	  --out $(SP_TOP)

sp-signoff-busy-tile: sp-tile lp-src
	bash scripts/with_vectors.sh 1176 signoff run signoff/wiq_tile_sp_busy.toml -j $(THREADS) $(SIGNOFF_FLAGS) \
	  --out $(SP_TILE_BUSY)

sp-signoff-busy-top: sp-top sp-signoff-busy-tile
	bash scripts/with_vectors.sh 1176 signoff run signoff/wiq_top_sp_busy.toml -j $(THREADS) $(SIGNOFF_FLAGS) \
	  --out $(SP_TOP_BUSY)

# Power and drop again at TT for the record, each top with its tile's own typical run
sp-signoff-typical: sp-signoff-top sp-signoff-busy-top
	bash scripts/with_vectors.sh 1176 signoff run signoff/wiq_tile_sp.toml $(TYPICAL_TILE) --out $(SP_TILE)_tt
	bash scripts/with_vectors.sh 1176 signoff run signoff/wiq_top_sp.toml $(TYPICAL) \
	  -D tile_report=$(SP_TILE)_tt/report.json --out $(SP_TOP)_tt
	bash scripts/with_vectors.sh 1176 signoff run signoff/wiq_tile_sp_busy.toml $(TYPICAL_TILE) --out $(SP_TILE_BUSY)_tt
	bash scripts/with_vectors.sh 1176 signoff run signoff/wiq_top_sp_busy.toml $(TYPICAL) \
	  -D tile_report=$(SP_TILE_BUSY)_tt/report.json --out $(SP_TOP_BUSY)_tt

sp-signoff: sp-signoff-tile sp-signoff-top sp-signoff-busy-tile sp-signoff-busy-top sp-signoff-typical

# Run the own checks of releases 1.3 and 1.3.1 on the layouts of release 1.4. Checks of the RTL,
# the cases and the generator run as they do for release 1.3.1.
SP_CHECKS = TILE_SIGNOFF=$(SP_TILE) TOP_SIGNOFF=$(SP_TOP) FLAT_SETUP_MARGIN_PS=20 \
  METRICS_DIR=$(SP)/metrics METRICS_TILE_START=$(SP)/tile/1_floorplan.def METRICS_TILE_LEF=$(SP)/tile/views/wiq_tile.lef \
  CELLS_TILE=$(SP_TILE)/layout/final.def CELLS_TILE_SYNTH=$(LP_SYNTH)/wiq_tile/synth.v \
  CELLS_TILE_LEF=$(SP)/tile/views/wiq_tile.lef CELLS_TOP=$(SP_TOP)/layout/final.def \
  CELLS_TOP_SYNTH=$(ECO1_SYNTH)/synth.v DROP_TOP=$(SP_TOP_BUSY) DROP_TOP_TT=$(SP_TOP_BUSY)_tt \
  DROP_TILE=$(SP_TILE_BUSY) DROP_TILE_TT=$(SP_TILE_BUSY)_tt \
  UPF_NETLIST=$(SP)/top/10_final.v UPF_DEF=$(SP)/top/10_final.def UPF_TILE_LEF=$(SP)/tile/views/wiq_tile.lef \
  BENCH_BINARY=$(SP_TOP)/bench/obj/bench ISOBUSY_LOG=$(SP)/isobusy.log \
  GATE_DIR=$(SP)/gatesim GATE_TILE_NETLIST=$(SP)/tile/9_final.v GATE_TILE_LEF=$(SP)/tile/views/wiq_tile.lef \
  GATE_TOP_DB=$(SP)/top/10_final.odb POWER_TILE=$(SP_TILE) POWER_TOP=$(SP_TOP) \
  POWER_TILE_LEF=$(SP)/top/tile/wiq_tile.lef POWER_OUT=$(SP)/power_classes \
  DROP_SCALED_BAD=$(SP)/drop_scaled_bad DROP_MEASURED_BAD=$(SP)/drop_measured_bad CLOCK_CORNERS="ss tt ff"

.PHONY: sp-checks sp-layout-check sp-pin-order-check sp-power-classes sp-equiv-placed sp-tile-equiv sp-insertion lp-insertion

sp-checks:
	bash scripts/with_vectors.sh 1176 $(MAKE) -k metrics cells drop drop-scaled-bad drop-measured-bad upf-check \
	  upf-check-bad bench-isobusy gate gate-offon-bad lp-gating-bad lp-gated-share lp-proof lp-proof-bad lp-equiv-tile \
	  sp-equiv-placed sp-tile-equiv sp-layout-check sp-pin-order-check sp-power-classes lp131-share lp131-busy-check \
	  lp131-busy-check-bad lp131-slice-off vectors-1176-check vectors-key-check sp-spare-check-tile sp-spare-check-top \
	  sp-spare-check-bad sp-insertion $(SP_CHECKS)

# Prove the placed and routed tile netlists, spares and all, against the gated RTL
sp-equiv-placed: $(LP_SYNTH)/wiq_tile/synth.v | $(LP_SRC)/.applied
	$(LP_EQ_RUN) $(SP)/tile/3_stitched.v $(LP_SYNTH)/wiq_tile/stages $(LP_SRC)/rtl $(LP_EQ)/sp_placed

sp-tile-equiv: $(LP_SYNTH)/wiq_tile/synth.v | $(LP_SRC)/.applied
	$(LP_EQ_RUN) $(SP)/tile/8_eco.v $(LP_SYNTH)/wiq_tile/stages $(LP_SRC)/rtl $(LP_EQ)/sp_routed

# Hold both final layouts to the floorplan, pin and scan targets
sp-layout-check:
	$(PYTHON) flow/check_layout.py $(SP)/tile/9_final.def
	TILE_LEF=$(SP)/top/tile/wiq_tile.lef $(PYTHON) flow/check_layout.py $(SP)/top/10_final.def \
	  --level top --settings flow/top/config.tcl --limits signoff/wiq_top.limits.toml

# The final top of release 1.4 must give the committed pin order
sp-pin-order-check:
	$(PYTHON) flow/top/pin_order.py $(SP)/top/10_final.def -o $(SP)/pin_order.rst
	cmp doc/pin_order.rst $(SP)/pin_order.rst
	@echo "sp-pin-order-check: the final top of release 1.4 gives doc/pin_order.rst unchanged"

# Split the power of both levels by class, on workload and on workload_busy, at SS and TT
sp-power-classes:
	$(MAKE) power-classes power-classes-bad $(SP_CHECKS)
	$(MAKE) power-classes $(SP_CHECKS) POWER_TILE=$(SP_TILE)_tt POWER_TOP=$(SP_TOP)_tt POWER_OUT=$(SP)/power_classes/tt
	$(MAKE) power-classes $(SP_CHECKS) POWER_TILE=$(SP_TILE_BUSY) POWER_TOP=$(SP_TOP_BUSY) \
	  POWER_OUT=$(SP)/power_classes_busy
	$(MAKE) power-classes $(SP_CHECKS) POWER_TILE=$(SP_TILE_BUSY)_tt POWER_TOP=$(SP_TOP_BUSY)_tt \
	  POWER_OUT=$(SP)/power_classes_busy/tt

# Insertion delay of both levels at SS, TT and FF beside release 1.3's, as its sign-off runs gave it
# (eco/release_1.3_insertion.json, written by make lp-insertion)
sp-insertion:
	$(MAKE) metrics-clock $(SP_CHECKS)
	$(PYTHON) scripts/metrics/insertion.py --reference-json eco/release_1.3_insertion.json \
	  --run $(SP)/metrics/signoff/clock --json $(SP)/insertion.json

lp-insertion:
	$(MAKE) metrics-clock $(LP_CHECKS)
	$(PYTHON) scripts/metrics/insertion.py --run $(LP)/metrics/signoff/clock --write-reference eco/release_1.3_insertion.json

# Hand-off of release 1.4, checked and collected as that of release 1.3
HANDOFF_SP_DIR ?= build/handoff_sp

.PHONY: handoff-sp handoff-sp-prepare

handoff-sp-prepare:
	$(PYTHON) scripts/handoff.py prepare --release 1.4 --commit $(HANDOFF_COMMIT) --work $(HANDOFF_SP_WORK)

handoff-sp: handoff-sp-sdc
	$(PYTHON) scripts/handoff.py collect --release 1.4 --work $(HANDOFF_SP_WORK) --folder $(HANDOFF_SP_DIR)
	$(MAKE) handoff-shift-check HANDOFF_CHECK_DIR=$(HANDOFF_SP_DIR)

# Pictures of both final layouts with the spares marked
.PHONY: sp-pictures

sp-pictures:
	$(PYTHON) scripts/spare_picture.py $(SP)/tile/9_final.def runs/wiq_tile_sp_spares.png
	$(PYTHON) scripts/spare_picture.py $(SP)/top/10_final.def runs/wiq_top_sp_spares.png \
	  --block-lef $(SP)/top/tile/wiq_tile.lef --width 2000

# Sign off the ECO top beside the tile of release 1.0, run power and drop again at TT, and run
# the project's own checks on the ECO layout
ECO1_SIGNOFF := build/signoff_eco1
ECO1_SIGNOFF_TT := build/signoff_eco1_tt

.PHONY: signoff-eco eco1-signoff eco1-signoff-typical eco1-checks eco1-frozen-check eco1-cone-check eco1-layout-check

signoff-eco: eco1-signoff eco1-signoff-typical
	$(MAKE) eco1-checks

eco1-signoff: eco1-src signoff-tile
	$(MAKE) eco
	bash scripts/with_vectors.sh 1176 signoff run signoff/wiq_top_eco1.toml -j $(THREADS) $(SIGNOFF_FLAGS) \
	  --out $(ECO1_SIGNOFF)

eco1-signoff-typical: eco1-signoff signoff-typical-tile
	bash scripts/with_vectors.sh 1176 signoff run signoff/wiq_top_eco1.toml $(TYPICAL) \
	  -D tile_report=build/signoff_tile_tt/report.json --out $(ECO1_SIGNOFF_TT)

# The layouts that make signoff builds must equal those of the release 1.0 run
eco1-frozen-check:
	sha256sum -c eco/release_1.0_defs.sha256

# Simulate the final ECO netlist against the patched synthesis at every register
eco1-cone-check:
	$(PYTHON) scripts/eco_cone.py --patched $(ECO1_SYNTH)/synth.v --layout $(ECO1_TOP)/10_final.v \
	  --libs $(FLOW_HOME)/platforms/asap7/lib/NLDM --register $(ECO1_REGISTERS) --check --out $(ECO1)/cone_check.json

# The ECO bench reads the patched vectors, so the checks hold them at 1176 ps against a grade run
eco1-checks:
	bash scripts/with_vectors.sh 1176 $(MAKE) -k metrics cells drop upf-check upf-check-bad bench-isobusy gate gate-offon-bad eco1-layout-check eco1-cone-check \
	  TOP_SIGNOFF=$(ECO1_SIGNOFF) METRICS_DIR=$(ECO1)/metrics CELLS_TOP=$(ECO1_SIGNOFF)/layout/final.def \
	  CELLS_TOP_SYNTH=$(ECO1_SYNTH)/synth.v DROP_TOP=$(ECO1_SIGNOFF) DROP_TOP_TT=$(ECO1_SIGNOFF_TT) \
	  UPF_NETLIST=$(ECO1_TOP)/10_final.v UPF_DEF=$(ECO1_TOP)/10_final.def \
	  BENCH_BINARY=$(ECO1_SIGNOFF)/bench/obj/bench ISOBUSY_LOG=$(ECO1)/isobusy.log \
	  GATE_DIR=$(ECO1)/gatesim GATE_TILE_NETLIST=build/tile/9_final.v GATE_TOP_DB=$(ECO1_TOP)/10_final.odb

eco1-layout-check:
	$(PYTHON) flow/check_layout.py $(ECO1_TOP)/10_final.def --level top --settings flow/top/config.tcl \
	  --limits signoff/wiq_top.limits.toml --regions $(ECO1_TOP)/9_eco_regions.rpt

# Checks of the spare groups (release 1.4)
# Each check reads the table of its level and fails on a missing, misplaced, misconnected or
# moved spare cell, and on a register out of reach of every group of its clock.
SPARE_CHECK = $(PYTHON) scripts/spare_check.py
SPARE_TILE = --level tile --table flow/tile/spares.csv --placed $(SP)/tile/3_stitched.def
SPARE_TOP = --level top --table flow/top/spares.csv --placed $(SP)/top/4_place.def \
  --final $(SP)/top/10_final.def --block-lef $(SP)/top/tile/wiq_tile.lef

.PHONY: sp-spare-check-tile-placed sp-spare-check-tile sp-spare-check-top sp-spare-check-bad

# Check the placed tile alone, as continuous integration does
sp-spare-check-tile-placed:
	$(SPARE_CHECK) $(SPARE_TILE)

# Check the tile as placed and as finished
sp-spare-check-tile:
	$(SPARE_CHECK) $(SPARE_TILE) --final $(SP)/tile/9_final.def

# Check the top, and record each group's distance from the credit hold register
sp-spare-check-top:
	$(SPARE_CHECK) $(SPARE_TOP) --near 'u_group_alloc.cred_hold_q$$_SDFF_PP1_' --json $(SP)/spare_check_top.json

# See the check fail on edited copies of each level's DEFs and pass on the DEFs themselves
sp-spare-check-bad:
	$(SPARE_CHECK) $(SPARE_TILE) --final $(SP)/tile/9_final.def --self-test $(SP)/spare_check_bad/tile
	$(SPARE_CHECK) $(SPARE_TOP) --near 'u_group_alloc.cred_hold_q$$_SDFF_PP1_' --self-test $(SP)/spare_check_bad/top

# Power of the spare groups (release 1.4)
# Split each level's power change from release 1.3 into the spares' own power, their share of the
# clock trees and the rest, on workload and on workload_busy; the top adds its tiles' change. The
# split reads release 1.3's sign-off runs beside release 1.4's, so it runs for the record after
# make lp-signoff lp131-signoff sp-signoff, and not in a release run.
SPARE_POWER = $(PYTHON) scripts/metrics/spare_power.py
SPARE_POWER_TILE = --level tile --run $(SP)/signoff_tile --reference $(LP)/signoff_tile
SPARE_POWER_TOP = --level top --run $(SP)/signoff_top --reference $(LP)/signoff_top

.PHONY: sp-spare-power sp-spare-power-bad

sp-spare-power:
	$(SPARE_POWER) $(SPARE_POWER_TILE) --json $(SP)/spare_power/tile.json
	$(SPARE_POWER) $(SPARE_POWER_TOP) --json $(SP)/spare_power/top.json
	$(SPARE_POWER) --level tile --run $(SP_TILE_BUSY) --reference $(LP131_TILE) --json $(SP)/spare_power/tile_busy.json
	$(SPARE_POWER) --level top --run $(SP_TOP_BUSY) --reference $(LP131_TOP) --json $(SP)/spare_power/top_busy.json

# See the split fail on bad copies of each level's run and pass on the runs themselves
sp-spare-power-bad:
	$(SPARE_POWER) $(SPARE_POWER_TILE) --self-test $(SP)/spare_power/bad/tile
	$(SPARE_POWER) $(SPARE_POWER_TOP) --self-test $(SP)/spare_power/bad/top

# Layout and sign-off of the register port mend (releases 1.4.1 and 1.2.1)
# The mended top is ECO 1's RTL with eco/regport_rtl.patch. Release 1.4.1 takes the mend into
# release 1.4's routed top in metal alone, on two gates of a spare group, and release 1.2.1 takes
# it into release 1.2's routed top with two new cells. Both name the clamp enable clamp_pass, as
# the power intent does. The tiles of releases 1.4 and 1.2 are used as they are.
RP := build/rp
RP900 := build/rp900
RP_TOP_SRC := $(RP)/top_src
RP_RTL_PATCH := eco/regport_rtl.patch

$(STAMPS)/rp_rtl: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(wildcard rtl/*.sv) $(ECO1_RTL_PATCH) $(RP_RTL_PATCH) scripts/eco_copy.sh

$(RP_TOP_SRC)/.applied: $(STAMPS)/rp_rtl
	bash scripts/eco_copy.sh $(RP_TOP_SRC) $(ECO1_RTL_PATCH) $(RP_RTL_PATCH)
	@touch $@

include tools/rp.mk

RP_LAYOUT = $(SP_LAYOUT) RP_DIR=$(RP)/top RP_START=$(SP)/top RP_SPARES=1
RP900_LAYOUT = $(GRADE_LAYOUT) RP_DIR=$(RP900)/top RP_START=$(GRADE)/top RP_SPARES=0

.PHONY: rp-top rp900-top

rp-top: sp-top $(RP)/synth/wiq_top/synth.v
	$(MAKE) rp-eco $(RP_LAYOUT)

rp900-top: grade-top $(RP900)/synth/wiq_top/synth.v
	$(MAKE) rp-eco $(RP900_LAYOUT)

# Sign off the mended tops beside the tiles of releases 1.4 and 1.2, and run power and drop
# again at TT, each top with its tile's own typical run
RP_TOP := $(RP)/signoff_top
RP_TOP_BUSY := $(RP)/signoff_top_busy
RP900_TOP := $(RP900)/signoff_top

.PHONY: rp-signoff rp-signoff-top rp-signoff-busy-top rp-signoff-typical rp900-signoff rp900-signoff-top \
  rp900-signoff-typical

rp-signoff-top: rp-top sp-signoff-tile rp-src
	bash scripts/with_vectors.sh 1176 signoff run signoff/wiq_top_rp.toml -j $(THREADS) $(SIGNOFF_FLAGS) \
	  --out $(RP_TOP)

rp-signoff-busy-top: rp-top sp-signoff-busy-tile rp-src
	bash scripts/with_vectors.sh 1176 signoff run signoff/wiq_top_rp_busy.toml -j $(THREADS) $(SIGNOFF_FLAGS) \
	  --out $(RP_TOP_BUSY)

rp-signoff-typical: rp-signoff-top rp-signoff-busy-top
	bash scripts/with_vectors.sh 1176 signoff run signoff/wiq_tile_sp.toml $(TYPICAL_TILE) --out $(SP_TILE)_tt
	bash scripts/with_vectors.sh 1176 signoff run signoff/wiq_top_rp.toml $(TYPICAL) \
	  -D tile_report=$(SP_TILE)_tt/report.json --out $(RP_TOP)_tt
	bash scripts/with_vectors.sh 1176 signoff run signoff/wiq_tile_sp_busy.toml $(TYPICAL_TILE) --out $(SP_TILE_BUSY)_tt
	bash scripts/with_vectors.sh 1176 signoff run signoff/wiq_top_rp_busy.toml $(TYPICAL) \
	  -D tile_report=$(SP_TILE_BUSY)_tt/report.json --out $(RP_TOP_BUSY)_tt

rp-signoff: sp-signoff-tile rp-signoff-top sp-signoff-busy-tile rp-signoff-busy-top rp-signoff-typical

rp900-signoff-top: rp900-top grade-signoff-tile rp-src
	bash scripts/with_vectors.sh 1110 signoff run signoff/wiq_top_rp900.toml -j $(THREADS) $(SIGNOFF_FLAGS) \
	  --out $(RP900_TOP)

rp900-signoff-typical: rp900-signoff-top
	bash scripts/with_vectors.sh 1110 signoff run signoff/wiq_tile_900.toml $(TYPICAL_TILE) --out $(GRADE)/signoff_tile_tt
	bash scripts/with_vectors.sh 1110 signoff run signoff/wiq_top_rp900.toml $(TYPICAL) \
	  -D tile_report=$(GRADE)/signoff_tile_tt/report.json --out $(RP900_TOP)_tt

rp900-signoff: grade-signoff-tile rp900-signoff-top rp900-signoff-typical

# Run the own checks of release 1.4 on the layouts of release 1.4.1: the tile's as they are, the
# top's on the mended top, with the spare gates that the change took
RP_CHECKS = $(SP_CHECKS) TOP_SIGNOFF=$(RP_TOP) METRICS_DIR=$(RP)/metrics CELLS_TOP=$(RP_TOP)/layout/final.def \
  CELLS_TOP_SYNTH=$(RP)/synth/wiq_top/synth.v DROP_TOP=$(RP_TOP_BUSY) DROP_TOP_TT=$(RP_TOP_BUSY)_tt \
  UPF_INTENT=upf/wiq_top.upf UPF_NETLIST=$(RP)/top/10_final.v UPF_DEF=$(RP)/top/10_final.def \
  BENCH_BINARY=$(RP_TOP)/bench/obj/bench \
  ISOBUSY_LOG=$(RP)/isobusy.log GATE_DIR=$(RP)/gatesim GATE_TOP_DB=$(RP)/top/10_final.odb POWER_TOP=$(RP_TOP) \
  POWER_OUT=$(RP)/power_classes DROP_SCALED_BAD=$(RP)/drop_scaled_bad DROP_MEASURED_BAD=$(RP)/drop_measured_bad
RP_TAKEN = --taken spare_regport_inv0 --taken spare_regport_ao22

.PHONY: rp-checks rp-layout-check rp-pin-order-check rp-power-classes rp-spare-check-top rp-spare-check-taken-bad \
  rp-insertion rp-upf-check-unnamed rp900-checks rp900-layout-check rp900-pin-order-check rp900-random2

rp-checks:
	bash scripts/with_vectors.sh 1176 $(MAKE) -k metrics metrics-flat-bad cells drop drop-scaled-bad drop-measured-bad \
	  upf-check upf-check-bad rp-upf-check-unnamed bench-isobusy gate gate-offon-bad lp-gating-bad lp-survivor-bad \
	  lp-gated-share lp-proof lp-proof-bad lp-equiv-tile sp-equiv-placed sp-tile-equiv rp-layout-check \
	  rp-pin-order-check rp-power-classes lp131-share lp131-busy-check lp131-busy-check-bad lp131-slice-off \
	  vectors-1176-check vectors-key-check sp-spare-check-tile rp-spare-check-top rp-spare-check-taken-bad \
	  sp-spare-check-bad rp-bench-release rp-insertion $(RP_CHECKS)

rp-layout-check:
	$(PYTHON) flow/check_layout.py $(SP)/tile/9_final.def
	TILE_LEF=$(SP)/top/tile/wiq_tile.lef $(PYTHON) flow/check_layout.py $(RP)/top/10_final.def \
	  --level top --settings flow/top/config.tcl --limits signoff/wiq_top.limits.toml --regions $(RP)/top/9_eco_regions.rpt

rp-pin-order-check:
	$(PYTHON) flow/top/pin_order.py $(RP)/top/10_final.def -o $(RP)/pin_order.rst
	cmp doc/pin_order.rst $(RP)/pin_order.rst
	@echo "rp-pin-order-check: the final top of release 1.4.1 gives doc/pin_order.rst unchanged"

rp-power-classes:
	$(MAKE) power-classes power-classes-bad $(RP_CHECKS)
	$(MAKE) power-classes $(RP_CHECKS) POWER_TILE=$(SP_TILE)_tt POWER_TOP=$(RP_TOP)_tt POWER_OUT=$(RP)/power_classes/tt
	$(MAKE) power-classes $(RP_CHECKS) POWER_TILE=$(SP_TILE_BUSY) POWER_TOP=$(RP_TOP_BUSY) \
	  POWER_OUT=$(RP)/power_classes_busy
	$(MAKE) power-classes $(RP_CHECKS) POWER_TILE=$(SP_TILE_BUSY)_tt POWER_TOP=$(RP_TOP_BUSY)_tt \
	  POWER_OUT=$(RP)/power_classes_busy/tt

# The top's spare check on the mended top, with the two gates that the change took
rp-spare-check-top:
	$(SPARE_CHECK) --level top --table flow/top/spares.csv --placed $(SP)/top/4_place.def --final $(RP)/top/10_final.def \
	  --block-lef $(SP)/top/tile/wiq_tile.lef $(RP_TAKEN) --json $(RP)/spare_check_top.json

# The same check must fail when the taken gates are not named, and when a gate still tied is named
rp-spare-check-taken-bad:
	$(SPARE_CHECK) --level top --table flow/top/spares.csv --placed $(SP)/top/4_place.def --final $(RP)/top/10_final.def \
	  --block-lef $(SP)/top/tile/wiq_tile.lef > $(RP)/spare_check_untaken.log 2>&1; \
	  test $$? -eq 1 && grep -q 'FAIL (tie) final: spare_regport_ao22' $(RP)/spare_check_untaken.log \
	  || { cat $(RP)/spare_check_untaken.log; echo "rp-spare-check-taken-bad: the taken gates passed unnamed"; exit 1; }
	$(SPARE_CHECK) --level top --table flow/top/spares.csv --placed $(SP)/top/4_place.def --final $(RP)/top/10_final.def \
	  --block-lef $(SP)/top/tile/wiq_tile.lef $(RP_TAKEN) --taken spare_regport_inv1 > $(RP)/spare_check_unused.log 2>&1; \
	  test $$? -eq 1 && grep -q 'spare_regport_inv1 is listed as taken but is still tied and open' $(RP)/spare_check_unused.log \
	  || { cat $(RP)/spare_check_unused.log; echo "rp-spare-check-taken-bad: an unused gate passed as taken"; exit 1; }
	@echo "rp-spare-check-taken-bad: PASS, unnamed taken gates and a named unused gate both fail"

rp-insertion:
	$(MAKE) metrics-clock $(RP_CHECKS)
	$(PYTHON) scripts/metrics/insertion.py --reference-json eco/release_1.3_insertion.json \
	  --run $(RP)/metrics/signoff/clock --json $(RP)/insertion.json

# The power intent's isolation signal is missing from release 1.4's top netlist, so the check must fail there
rp-upf-check-unnamed:
	$(PYTHON) scripts/upf_check.py --upf upf/wiq_top.upf --netlist $(SP)/top/10_final.v --def $(SP)/top/10_final.def \
	  --lef $(SP)/tile/views/wiq_tile.lef > $(RP)/upf_check_unnamed.log 2>&1; \
	  test $$? -eq 1 && grep -q 'isolation signal clamp_pass is not in the netlist' $(RP)/upf_check_unnamed.log \
	  || { cat $(RP)/upf_check_unnamed.log; echo "rp-upf-check-unnamed: release 1.4's netlist passed"; exit 1; }
	@grep -h 'error:' $(RP)/upf_check_unnamed.log
	@echo "rp-upf-check-unnamed: PASS, the check fails on release 1.4's top netlist"

# Run the grade's own checks on the layouts of release 1.2.1, the top's on the mended top, with the
# run that its sign-off list leaves out
RP900_CHECKS = $(GRADE_CHECKS) TOP_SIGNOFF=$(RP900_TOP) METRICS_DIR=$(RP900)/metrics \
  CELLS_TOP=$(RP900_TOP)/layout/final.def CELLS_TOP_SYNTH=$(RP900)/synth/wiq_top/synth.v DROP_TOP=$(RP900_TOP) \
  DROP_TOP_TT=$(RP900_TOP)_tt UPF_INTENT=upf/wiq_top.upf UPF_NETLIST=$(RP900)/top/10_final.v \
  UPF_DEF=$(RP900)/top/10_final.def \
  BENCH_BINARY=$(RP900_TOP)/bench/obj/bench ISOBUSY_LOG=$(RP900)/isobusy.log GATE_DIR=$(RP900)/gatesim \
  GATE_TOP_DB=$(RP900)/top/10_final.odb

rp900-checks:
	bash scripts/with_vectors.sh 1110 $(MAKE) -k metrics cells drop upf-check upf-check-bad bench-isobusy gate \
	  gate-offon-bad rp900-layout-check rp900-pin-order-check rp900-random2 rp900-bench-release $(RP900_CHECKS)

rp900-layout-check:
	$(PYTHON) flow/check_layout.py $(GRADE)/tile/9_final.def
	WIQ_GRADE=900 TILE_LEF=$(GRADE)/top/tile/wiq_tile.lef $(PYTHON) flow/check_layout.py $(RP900)/top/10_final.def \
	  --level top --settings flow/top/config.tcl --limits signoff/wiq_top.limits.toml \
	  --regions $(RP900)/top/9_eco_regions.rpt

rp900-pin-order-check:
	$(PYTHON) flow/top/pin_order.py $(RP900)/top/10_final.def -o $(RP900)/pin_order.rst
	cmp doc/pin_order.rst $(RP900)/pin_order.rst
	@echo "rp900-pin-order-check: the final top of release 1.2.1 gives doc/pin_order.rst unchanged"

# Random seed 2 leaves the sign-off list of release 1.2.1 to make room for regport_reset, so its RTL
# bench runs here
rp900-random2:
	$(RP900_TOP)/bench/obj/bench +test=random +seed=2 +period_ns=1.11 > $(RP900)/random2.log 2>&1 || true
	@grep -qx 'BENCH PASS' $(RP900)/random2.log && ! grep -qE 'BENCH FAIL|%Error' $(RP900)/random2.log \
	  || { tail -n 20 $(RP900)/random2.log; echo "rp900-random2: FAIL"; exit 1; }
	@grep -h '^run random_2: [0-9]* clk cycles' $(RP900)/random2.log
	@echo "rp900-random2: PASS, random seed 2 on the mended RTL of release 1.2.1"

# Hand-off of releases 1.4.1 and 1.2.1, checked and collected as the others
HANDOFF_RP_DIR ?= build/handoff_rp
HANDOFF_RP900_DIR ?= build/handoff_rp900

.PHONY: handoff-rp handoff-rp-prepare handoff-rp900 handoff-rp900-prepare

handoff-rp-prepare:
	$(PYTHON) scripts/handoff.py prepare --release 1.4.1 --commit $(HANDOFF_COMMIT) --work $(HANDOFF_RP_WORK)

handoff-rp: handoff-rp-sdc
	$(PYTHON) scripts/handoff.py collect --release 1.4.1 --work $(HANDOFF_RP_WORK) --folder $(HANDOFF_RP_DIR)
	$(MAKE) handoff-shift-check HANDOFF_CHECK_DIR=$(HANDOFF_RP_DIR)

handoff-rp900-prepare:
	$(PYTHON) scripts/handoff.py prepare --release 1.2.1 --commit $(HANDOFF_COMMIT) --work $(HANDOFF_RP900_WORK)

handoff-rp900: handoff-rp900-sdc
	$(PYTHON) scripts/handoff.py collect --release 1.2.1 --work $(HANDOFF_RP900_WORK) --folder $(HANDOFF_RP900_DIR)
	$(MAKE) handoff-shift-check HANDOFF_CHECK_DIR=$(HANDOFF_RP900_DIR)

# Releases 1.4.1 and 1.2.1 from a clean clone: the start layouts rebuilt to the digests of releases
# 1.4 and 1.2, the mend on each, every sign-off run with the release bars and its TT power and
# drop, the own checks and the hand-off. A failing own check does not stop the hand-off: its
# status is kept, the recipe goes on, and the target then fails.
.PHONY: release-1.4.1 release-1.2.1 release-rp

release-1.4.1:
	$(MAKE) sp-top
	sha256sum -c eco/release_1.4_defs.sha256
	$(MAKE) -j2 rp-signoff SIGNOFF_FLAGS=--release
	mkdir -p $(RP)
	$(MAKE) rp-checks; echo $$? > $(RP)/checks.status
	$(MAKE) handoff-rp
	@if [ "$$(cat $(RP)/checks.status)" != 0 ]; then \
	  echo "release-1.4.1: FAIL, make rp-checks exited $$(cat $(RP)/checks.status); its log names each failing check"; \
	  exit 1; fi
	@echo "release-1.4.1: PASS, every own check passed"

release-1.2.1:
	$(MAKE) grade-top
	sha256sum -c eco/release_1.2_defs.sha256
	$(MAKE) rp900-signoff SIGNOFF_FLAGS=--release
	mkdir -p $(RP900)
	$(MAKE) rp900-checks; echo $$? > $(RP900)/checks.status
	$(MAKE) handoff-rp900
	@if [ "$$(cat $(RP900)/checks.status)" != 0 ]; then \
	  echo "release-1.2.1: FAIL, make rp900-checks exited $$(cat $(RP900)/checks.status); its log names each failing check"; \
	  exit 1; fi
	@echo "release-1.2.1: PASS, every own check passed"

# Register port mend (releases 1.4.1 and 1.2.1)
# Copies of the released sources with eco/regport_rtl.patch: build/rp/src over release 1.4's RTL
# and build/rp/src900 over the grade's. The model of every copy follows the mended crossing, which
# leaves the vectors of the locked cases byte-equal, so the copies take no bench patch of their
# own and their benches read build/eco1/vectors.
RP_SRC := build/rp/src
RP900_SRC := build/rp/src900
RP_MEND_PATCH := eco/regport_rtl.patch

.PHONY: rp-src rp-bench rp-bench-release rp900-bench-release

$(STAMPS)/rp_inputs: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(LP_SOURCES) $(RP_MEND_PATCH)

$(STAMPS)/rp900_inputs: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO1_SOURCES) $(RP_MEND_PATCH)

$(RP_SRC)/.applied: $(STAMPS)/rp_inputs
	bash scripts/eco_copy.sh $(RP_SRC) $(ECO1_RTL_PATCH) $(ECO1_BENCH_PATCH) $(LP_RTL_PATCH) $(RP_MEND_PATCH)
	@touch $@

$(RP900_SRC)/.applied: $(STAMPS)/rp900_inputs
	bash scripts/eco_copy.sh $(RP900_SRC) $(ECO1_RTL_PATCH) $(ECO1_BENCH_PATCH) $(RP_MEND_PATCH)
	@touch $@

rp-src: $(RP_SRC)/.applied $(RP900_SRC)/.applied

# Run the bench of each mended copy, release 1.4.1's on vectors at 1176 ps and release 1.2.1's at
# 1110 ps
RP_BENCH := build/rp/bench

rp-bench: rp-src
	bash scripts/with_vectors.sh 1176 signoff run signoff/wiq_top_rp.toml --only lock,design,bench --out $(RP_BENCH)/rp
	bash scripts/with_vectors.sh 1176 signoff run signoff/wiq_top_rp_busy.toml --only lock,design,bench \
	  --out $(RP_BENCH)/rp_busy
	bash scripts/with_vectors.sh 1110 signoff run signoff/wiq_top_rp900.toml --only lock,design,bench \
	  --out $(RP_BENCH)/rp900

# The same run lists on the RTL without the mend must fail regport_reset on reg_ack or reg_rdata
# and pass every other run: release 1.4's RTL under rp and rp_busy, the grade's under rp900. Each
# period has a target of its own, because the own checks of a release hold the vector folder at
# their period for the whole run.
rp-bench-release: lp-src
	bash scripts/with_vectors.sh 1176 bash scripts/rp_bench_release.sh $(RP_BENCH)/release \
	  signoff/wiq_top_rp.toml designs/wiq_top_rp.json $(LP_SRC) \
	  signoff/wiq_top_rp_busy.toml designs/wiq_top_rp_busy.json $(LP_SRC)

rp900-bench-release: eco1-src
	bash scripts/with_vectors.sh 1110 bash scripts/rp_bench_release.sh $(RP_BENCH)/release \
	  signoff/wiq_top_rp900.toml designs/wiq_top_rp900.json $(ECO1_SRC)

# Continuous integration
ci:
	bash scripts/ci.sh

FORCE:

clean:
	rm -rf build/*
