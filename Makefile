# Whirligig-IQ build

PYTHON ?= python3
THREADS ?= 8
STAMPS := build/stamps

.PHONY: all vectors bench function ci early tile-placed check-layout signoff release signoff-tile signoff-top signoff-typical signoff-typical-tile signoff-typical-top final-checks bench-isobusy cells drop upf-check upf-check-bad handoff handoff-prepare clean FORCE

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

# Sign off both levels with the release bars, from a clean clone, then collect the hand-off
release:
	$(MAKE) -j2 signoff SIGNOFF_FLAGS=--release
	$(MAKE) handoff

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
cells:
	$(PYTHON) scripts/metrics/cell_count.py --tile build/signoff_tile/layout/final.def \
	  --top build/signoff_top/layout/final.def --tile-synth build/synth/wiq_tile/synth.v \
	  --top-synth build/synth/wiq_top/synth.v --tile-lef build/tile/views/wiq_tile.lef

# Add each tile's own drop to the top's drop at its pins, at both power corners
drop:
	$(PYTHON) scripts/metrics/ir_tiles.py --top build/signoff_top --tile build/signoff_tile
	$(PYTHON) scripts/metrics/ir_tiles.py --top build/signoff_top_tt --tile build/signoff_tile_tt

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

handoff-prepare:
	$(PYTHON) scripts/handoff.py prepare --commit $(HANDOFF_COMMIT)

# Collect the hand-off views of both levels from the signed-off layouts, which are never rebuilt here
handoff: handoff-sdc
	$(PYTHON) scripts/handoff.py collect

# Continuous integration
ci:
	bash scripts/ci.sh

FORCE:

clean:
	rm -rf build/*
