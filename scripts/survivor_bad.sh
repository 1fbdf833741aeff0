#!/usr/bin/env bash
# Wakeup gating survivors on the top bench

set -euo pipefail

src=$1
out=$2
shift 2
config=signoff/wiq_top_lp.toml
design=designs/wiq_top_lp.json
run=slice_wake
mkdir -p "$out"

# Print the verdicts of one sign-off run and the run time of each bench run
summary() {
  grep -E '^(PASS|FAIL|ERROR) +(design|bench) ' "$1/signoff.log" || true
  local log label verdict wall
  for log in "$1"/signoff/bench/run.*.log; do
    [ -f "$log" ] || continue
    label=${log##*/run.}
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n1 || true)
    wall=$(grep -o -m1 'walltime [0-9.]* s' "$log" || true)
    echo "  ${label%.log}: ${verdict:-no verdict}, ${wall:-no walltime}"
  done
}

# Time one sign-off run of the bench
# The top's configuration names its design description outright, so each run takes a copy of it
# that names the folder's own.
bench() {
  local start=$SECONDS
  sed "s#^design = .*#design = \"$1/wiq_top_lp.json\"#" "$config" > "$1/wiq_top_lp.toml"
  signoff run "$1/wiq_top_lp.toml" -j 4 --only design,bench --out "$1/signoff" > "$1/signoff.log" 2>&1 || true
  echo "  signoff took $((SECONDS - start)) s"
}

# Run the gated top as it is, on the one run
echo "survivor_bad: gated top, +test=$run"
mkdir -p "$out/gated"
jq --arg run "+test=$run" '.bench.plusargs = [$run]' "$design" > "$out/gated/wiq_top_lp.json"
bench "$out/gated"
summary "$out/gated"
log=$out/gated/signoff/bench/run.test=$run.log
if ! grep -q '^PASS  bench' "$out/gated/signoff.log" || [ "$(grep -s '^BENCH ' "$log" | tail -n1)" != "BENCH PASS" ]; then
  echo "survivor_bad: FAIL, the gated top does not pass $run; see $out/gated/signoff.log"
  exit 1
fi

# Patch one mutant into a copy of the gated sources, with a design description of its own
# The copy leaves out the gating assertion, which would see the missing slice enable first, so
# that only the bench's own comparison with the model can stop the run.
mutant() {
  local folder=$out/$1
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r "$src" "$folder/src"
  patch -d "$folder/src" -p1 --no-backup-if-mismatch -s < "eco/survivor_bad_$1.patch"
  sed "s#\"$src/#\"$folder/src/#" "$design" \
    | jq --arg run "+test=$run" '.bench.plusargs = [$run] | .files |= map(select(test("wiq_gating_check") | not))' \
    > "$folder/wiq_top_lp.json"
}

# Run the bench on each mutant
failed=0
for name in "$@"; do
  copy=$out/$name
  mutant "$name"
  echo "survivor_bad: mutant $name, design $copy/wiq_top_lp.json"
  bench "$copy"
  summary "$copy"

  # The copy must build, and the bench itself must fail the run
  log=$copy/signoff/bench/run.test=$run.log
  first=$(grep -s -m1 -E "^run $run: (clk|reg_clk) cycle [0-9]+: .* expected .*, got " "$log" || true)
  if grep -q '^PASS  design' "$copy/signoff.log" && grep -q '^FAIL  bench' "$copy/signoff.log" \
      && [ "$(grep -s '^BENCH ' "$log" | tail -n1)" = "BENCH FAIL" ] && [ -n "$first" ]; then
    echo "survivor_bad: mutant $name fails $run at $first"
  else
    echo "survivor_bad: FAIL, mutant $name passes $run or does not build; see $copy/signoff.log"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  exit 1
fi
echo "survivor_bad: PASS, the gated top passes $run and every mutant fails it"
