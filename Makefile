# Whirligig-IQ build

PYTHON ?= python3
THREADS ?= 8
STAMPS := build/stamps

.PHONY: all vectors bench function ci early tile-placed check-layout signoff release release-1.0 signoff-tile signoff-top signoff-typical signoff-typical-tile signoff-typical-top final-checks bench-isobusy cells drop upf-check upf-check-bad handoff handoff-prepare handoff-eco1 handoff-eco1-prepare clean FORCE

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
ISOBUSY_LOG ?= build/isobusy.log

bench-isobusy: vectors
	$(BENCH_BINARY) +test=isobusy > $(ISOBUSY_LOG) 2>&1 || true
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

signoff: signoff-tile signoff-top signoff-typical
	$(MAKE) final-checks

# Release 1.0: both levels with the release bars, from a clean clone, then its hand-off
release-1.0:
	$(MAKE) -j2 signoff SIGNOFF_FLAGS=--release
	$(MAKE) handoff

# Release 1.1: the tile of release 1.0 and the ECO top, with the release bars, from a clean
# clone. The frozen layouts must rebuild to the release run's DEFs.
release:
	$(MAKE) -j2 signoff-eco SIGNOFF_FLAGS=--release
	$(MAKE) eco1-frozen-check
	$(MAKE) handoff-eco1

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
CELLS_TOP ?= build/signoff_top/layout/final.def
CELLS_TOP_SYNTH ?= build/synth/wiq_top/synth.v

cells:
	$(PYTHON) scripts/metrics/cell_count.py --tile build/signoff_tile/layout/final.def \
	  --top $(CELLS_TOP) --tile-synth build/synth/wiq_tile/synth.v \
	  --top-synth $(CELLS_TOP_SYNTH) --tile-lef build/tile/views/wiq_tile.lef

# Add each tile's own drop to the top's drop at its pins, at both power corners
DROP_TOP ?= build/signoff_top
DROP_TOP_TT ?= build/signoff_top_tt

drop:
	$(PYTHON) scripts/metrics/ir_tiles.py --top $(DROP_TOP) --tile build/signoff_tile
	$(PYTHON) scripts/metrics/ir_tiles.py --top $(DROP_TOP_TT) --tile build/signoff_tile_tt

# Hold the power intent to the final top netlist and layout
UPF_NETLIST ?= build/top/10_final.v
UPF_DEF ?= build/top/10_final.def

upf-check:
	$(PYTHON) scripts/upf_check.py --netlist $(UPF_NETLIST) --def $(UPF_DEF)

# See the check fail on each bad input
upf-check-bad:
	$(PYTHON) scripts/upf_check.py --self-test --netlist $(UPF_NETLIST) --def $(UPF_DEF)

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
                $(wildcard constraints/*.sdc) $(wildcard eco/*.patch) scripts/eco_copy.sh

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
ECO1_VECTORS := $(ECO1)/vectors

$(ECO1_VECTORS)/.built: $(ECO1_SRC)/.applied
	rm -rf $(ECO1_VECTORS)
	$(PYTHON) $(ECO1_SRC)/model/gen_vectors.py --out $(ECO1_VECTORS)
	@touch $@

eco1-vectors: $(ECO1_VECTORS)/.built

# The patched bench on the patched RTL
eco1-bench: eco1-vectors
	signoff run signoff/wiq_top_eco1.toml --only lock,design,bench --out $(ECO1)/bench

# The patched bench on the RTL of release 1.0 must fail: each run at its first cycle with exactly
# one group free, where release 1.0 raises cred_hold, and the groups and rst runs must get there.
# Every run without such a cycle must pass, which shows that the bench patch alone changes nothing
# else.
ECO1_RELEASE_BENCH := $(ECO1)/bench_release

eco1-bench-release: eco1-src eco1-vectors
	signoff run signoff/wiq_top_eco1_release.toml --only design,bench --out $(ECO1_RELEASE_BENCH) \
	  > $(ECO1_RELEASE_BENCH).log 2>&1 || true
	$(PYTHON) scripts/eco1_release_check.py --design designs/wiq_top_eco1_release.json \
	  --logs $(ECO1_RELEASE_BENCH)/bench --vectors $(ECO1_VECTORS) --must-fail groups rst \
	  || { tail -n 30 $(ECO1_RELEASE_BENCH).log; exit 1; }

include tools/eco.mk

# Sign off the ECO top beside the tile of release 1.0, run power and drop again at TT, and run
# the project's own checks on the ECO layout
ECO1_SIGNOFF := build/signoff_eco1
ECO1_SIGNOFF_TT := build/signoff_eco1_tt

.PHONY: signoff-eco eco1-signoff eco1-signoff-typical eco1-checks eco1-frozen-check eco1-cone-check eco1-layout-check

signoff-eco: eco1-signoff eco1-signoff-typical
	$(MAKE) eco1-checks

eco1-signoff: eco1-vectors signoff-tile
	$(MAKE) eco
	signoff run signoff/wiq_top_eco1.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF)

eco1-signoff-typical: eco1-signoff signoff-typical-tile
	signoff run signoff/wiq_top_eco1.toml $(TYPICAL) -D tile_report=build/signoff_tile_tt/report.json \
	  --out $(ECO1_SIGNOFF_TT)

# The layouts that make signoff builds must equal those of the release 1.0 run
eco1-frozen-check:
	sha256sum -c eco/release_1.0_defs.sha256

# Simulate the final ECO netlist against the patched synthesis at every register
eco1-cone-check:
	$(PYTHON) scripts/eco_cone.py --patched $(ECO1_SYNTH)/synth.v --layout $(ECO1_TOP)/10_final.v \
	  --libs $(FLOW_HOME)/platforms/asap7/lib/NLDM --register $(ECO1_REGISTERS) --check --out $(ECO1)/cone_check.json

eco1-checks:
	$(MAKE) -k metrics cells drop upf-check upf-check-bad bench-isobusy gate gate-offon-bad eco1-layout-check eco1-cone-check \
	  TOP_SIGNOFF=$(ECO1_SIGNOFF) METRICS_DIR=$(ECO1)/metrics CELLS_TOP=$(ECO1_SIGNOFF)/layout/final.def \
	  CELLS_TOP_SYNTH=$(ECO1_SYNTH)/synth.v DROP_TOP=$(ECO1_SIGNOFF) DROP_TOP_TT=$(ECO1_SIGNOFF_TT) \
	  UPF_NETLIST=$(ECO1_TOP)/10_final.v UPF_DEF=$(ECO1_TOP)/10_final.def \
	  BENCH_BINARY=$(ECO1_SIGNOFF)/bench/obj/bench ISOBUSY_LOG=$(ECO1)/isobusy.log \
	  GATE_DIR=$(ECO1)/gatesim GATE_TILE_NETLIST=build/tile/9_final.v GATE_TOP_DB=$(ECO1_TOP)/10_final.odb

eco1-layout-check:
	$(PYTHON) flow/check_layout.py $(ECO1_TOP)/10_final.def --level top --settings flow/top/config.tcl \
	  --limits signoff/wiq_top.limits.toml --regions $(ECO1_TOP)/9_eco_regions.rpt

# Continuous integration
ci:
	bash scripts/ci.sh

FORCE:

clean:
	rm -rf build/*
