#!/usr/bin/env bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci

# Run one named step and record its outcome in the lane's result file
step() {
  local name=$1
  shift
  echo "ci: step $name started at $(date +%H:%M:%S)"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "pass $name" >> "$results"
    echo "ci: step $name passed"
  else
    echo "fail $name" >> "$results"
    echo "ci: step $name FAILED, last lines of build/ci/$name.log:"
    tail -25 "build/ci/$name.log"
  fi
}

# Check for the tools the steps need
need() {
  local missing=0
  for command in "$@"; do
    if ! command -v "$command" > /dev/null; then
      echo "ci: missing command $command"
      missing=1
    fi
  done
  return $missing
}

# Check the tools, the lock and the sources that both lanes read
results=build/ci/setup.result
: > "$results"
step tools need python3 verilator openroad signoff make flock
step lock signoff lock
step vectors make vectors
step eco1-copy make eco1-src eco1-vectors
step lp-copy make lp-src
step rp-copy make rp-src

# Run the testbench lane beside the layout lane
# The lanes share no build target. Each signoff run and layout stage takes 8 threads.
testbench_lane() {
  results=build/ci/testbench.result
  : > "$results"
  step tile-function signoff run signoff/wiq_tile.toml -j 8 --only lock,design,bench,mutants,coverage --out build/ci/tile_function
  step top-function signoff run signoff/wiq_top.toml -j 8 --only lock,design,bench,mutants,coverage --out build/ci/top_function
  step bench-isobusy make bench-isobusy BENCH_BINARY=build/ci/top_function/bench/obj/bench ISOBUSY_LOG=build/ci/isobusy.run.log
  step eco1-bench bash scripts/with_vectors.sh 1176 signoff run signoff/wiq_top_eco1.toml -j 8 --only lock,design,bench --out build/ci/eco1_bench
  step eco1-bench-release make eco1-bench-release
  step vectors-1176 make vectors-1176-check
  step lp-tile-function bash scripts/with_vectors.sh 1176 signoff run signoff/wiq_tile_lp.toml -j 8 --only lock,design,bench,mutants,coverage --out build/ci/lp_tile_function
  step lp131-tile-function bash scripts/with_vectors.sh 1176 signoff run signoff/wiq_tile_lp_busy.toml -j 8 --only lock,design,bench,mutants,coverage --out build/ci/lp131_tile_function
  step lp131-share make lp131-share
  step lp131-busy-check make lp131-busy-check
  step lp131-busy-check-bad make lp131-busy-check-bad
  step vectors-key make vectors-key-check
  step rp-bench make rp-bench
}

layout_lane() {
  results=build/ci/layout.result
  : > "$results"
  step synthesis make synth
  step tile-placement make tile-placed
  step tile-equivalence make equiv-placed
  step tile-views make tile-views
  step tile-abstract make build/top/tile/wiq_tile.lef
  step tile-early signoff run signoff/wiq_tile.toml -j 8 --early build/tile/3_stitched.def --out build/ci/tile_early
  step top-early signoff run signoff/wiq_top.toml -j 8 --early build/synth/wiq_top/synth.v --out build/ci/top_early
  step eco1-synthesis make eco1-synth
  step eco1-early-check signoff run signoff/wiq_top_eco1.toml -j 8 --early build/eco1/synth/wiq_top/synth.v --out build/ci/eco1_early
  step layout-check python3 flow/check_layout.py build/tile/3_stitched.def
  step grade-synthesis make grade-synth
  step grade-tile-early signoff run signoff/wiq_tile_900.toml -j 8 --early build/g900/synth/wiq_tile/synth.v --out build/ci/grade_tile_early
  step grade-tile-placement make grade-tile-placed
  step grade-tile-equivalence make grade-equiv-placed
  step grade-tile-placed-early signoff run signoff/wiq_tile_900.toml -j 8 --early build/g900/tile/3_stitched.def --out build/ci/grade_tile_placed_early
  step grade-tile-views make grade-tile-views
  step grade-top-early signoff run signoff/wiq_top_900.toml -j 8 --early build/g900/synth/wiq_top/synth.v --out build/ci/grade_top_early
  step grade-layout-check python3 flow/check_layout.py build/g900/tile/3_stitched.def
  step lp-synthesis make lp-synth-tile
  step lp-tile-early signoff run signoff/wiq_tile_lp.toml -j 8 --early build/lp/synth/wiq_tile/synth.v --out build/ci/lp_tile_early
  # The gated tile is not laid out here, so the top's check has no views of it and leaves the
  # paths through the tiles to sign-off
  step lp-top-early signoff run signoff/wiq_top_lp.toml -j 8 --early build/eco1/synth/wiq_top/synth.v --out build/ci/lp_top_early
  step sp-tile-placement make sp-tile-placed
  step sp-spare-check make sp-spare-check-tile-placed
  step rp-synthesis make rp-synth
  step rp-top-early signoff run signoff/wiq_top_rp.toml -j 8 --early build/rp/synth/wiq_top/synth.v --out build/ci/rp_top_early
  step rp900-top-early signoff run signoff/wiq_top_rp900.toml -j 8 --early build/rp900/synth/wiq_top/synth.v \
    --out build/ci/rp900_top_early
}

testbench_lane &
testbench_pid=$!
layout_lane &
layout_pid=$!
wait $testbench_pid
wait $layout_pid

# Count the steps of every lane
# A lane that stopped short leaves steps unrecorded, so the step count must match too.
expected=45
passed=$(cat build/ci/*.result | grep -c '^pass ')
failed=$(cat build/ci/*.result | grep -c '^fail ')
failures=$(cat build/ci/*.result | awk '$1 == "fail" { printf " %s", $2 }')
if [ $((passed + failed)) -ne $expected ]; then
  echo "ci: $((passed + failed)) steps recorded, where $expected were expected"
  failed=$((failed + expected - passed - failed))
fi

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
